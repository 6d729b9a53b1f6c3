r08: the netlist after design review R12 and R13
================================================

The RTL of commit d0233c6 changes two units of the deinterleaver. Each frame
pointer counts the metric words of its hop, so a cut hop breaks the frame in
progress (R12), and the ready queue registers a pick each cycle, the oldest
frame of the sub-band being written first (R13). The outline stays as frozen.
The layout was rebuilt from RTL with the committed flow, with no change to
constraints, floorplan or settings.

Synthesis gives 36,864 cells (9,444 registers) against 34,620 at r07. The
pick's per-entry sub-band compare, the two prefix-OR chains and the key
select of 128 entries account for about 2,100 cells, the hop word counts for
128 registers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - overflow
     - cells
     - area
   * - place (ideal clocks)
     - +11.8
     - 0
     - +8.4
     - -
     - 43,757
     - 6,973.0
   * - clock tree
     - +28.5
     - 0
     - +10.0
     - -
     - 47,689
     - 7,385.3
   * - global route, repaired
     - +30.3
     - 0
     - +10.0
     - 0
     - 49,100
     - 7,496.8
   * - finish, extracted
     - +37.4
     - 0
     - +8.7
     - 0
     - 49,100
     - 7,496.8

The worst setup path at finish runs in the mixer's lane B rotation
(``u_mixer.stage_rotation_b_q[10]`` to ``u_mixer.mix_b_i[5]``, +37.4 ps), as
at r07. In the flow's finished database the ready queue keeps 76 ps or more:
+102 ps into the pick register, +127 ps from it, +76 ps into the entries'
clock-gate enables through the removal match. Detailed route
and antenna checks are clean. The flow took 5.6 minutes from RTL to GDS on
eight threads.

The sign-off command's timing, layout and logic groups on this layout
(``--only timing,layout,logic``) passed 19 checks: setup +44.7 ps, hold
+7.4 ps, power 61.8 mW on the workload, cell area 7,496.8 um2. The project's
own checks (``make checks``) pass:

.. code-block:: text

   PASS floorplan 50.8
   PASS insertion_delay 333.7
   PASS clock_transition 66.0
   PASS vt_share 6.42
   PASS hold_buffers 5.01
   PASS scan_shift 16/16

Against r07 the worst insertion delay rose from 326.5 to 333.7 ps, at the
clock pin of SRAM bank 2, and stays under the 350 ps limit. The flight ECO on
this layout adds 19 cells (0.04%) and ends with hold +5.2 ps at 10 ps of
uncertainty in the flow's own report.

The whole sign-off runs of both steppings on this layout are recorded in
``s07_signoff_base.rst`` and ``s08_signoff_flight.rst``.
