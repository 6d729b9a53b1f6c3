r09: the 1 GHz grade's first layout
===================================

The 1 GHz grade is the frozen RTL (commit d0233c6) closed with ``core_clk``
at 1.000 ns, in the base's outline and pins (``make GRADE=fast gds``,
commit 8a2f0a6). This run is its placed trial and, since the trial met
timing, its first routed layout.

Where the base's layout stands at 1.000 ns
------------------------------------------

Before the grade was built, the base's routed layout r08 was timed against
the grade's mode file (``make path-classes CLASS_SDC=constraints/fast_func.sdc``,
SS, the layout's own SPEF). It misses by 73.6 ps, with 523 failing endpoints,
in every logic class of the plan; the SRAM reads and the ports keep their
margin:

.. list-table::
   :header-rows: 1

   * - class
     - worst slack, ps
     - endpoints
     - failing
   * - mixer multiply
     - -73.6
     - 150
     - 55
   * - tone energy and ranks
     - -72.9
     - 691
     - 54
   * - polyphase filter
     - -66.0
     - 1,230
     - 66
   * - FFT work registers
     - -62.0
     - 3,570
     - 238
   * - ACS loop
     - -35.9
     - 1,375
     - 81
   * - other (ready queue picks and clock-gate enables)
     - -34.8
     - 12,029
     - 29
   * - SRAM reads, decoder
     - +511.6
     - 535
     - 0
   * - SRAM reads, corner turn
     - +586.5
     - 16
     - 0
   * - input ports
     - +45.0
     - 578
     - 0
   * - output ports
     - +65.2
     - 52
     - 0

The misses are cell delay, not wire: r08 was synthesized and repaired for
1.111 ns and holds only 6.4% SLVT cells, against a limit of 28%. So the first
means tried are the cheapest: synthesis against 1.000 ns, and the placement,
tree and route repairs against it, with the flow otherwise the base's (the
same Vt set, margins, floorplan, tree and routing settings).

The grade's layout
------------------

Synthesis at 1.000 ns gives 37,222 cells (9,444 registers), 358 more than at
1.111 ns; its own estimate, with ideal clocks and wires by fan-out before any
repair, is -358.6 ps against -278.3 ps for the base. The floorplan takes
every signal pin from the base's committed abstract (107 pins placed as in
``views/base/saimaa_demod.lef``), and the macros, grid and ACS region are
the base's.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - cells
     - area
     - SLVT
   * - place (ideal clocks)
     - +9.9
     - 0
     - +9.0
     - 43,675
     - 6,996.3
     - 8.3%
   * - clock tree
     - +21.9
     - 0
     - +10.0
     - 48,357
     - 7,463.8
     - 6.9%
   * - global route
     - +18.4
     - 0
     - +7.3
     - 48,357
     - 7,463.8
     - 6.9%
   * - global route, repaired
     - +18.4
     - 0
     - +10.0
     - 49,538
     - 7,564.6
     - 6.8%
   * - finish, extracted
     - +25.3
     - 0
     - +9.3
     - 49,538
     - 7,564.6
     - 6.8%

Global routing leaves 17 gcell edges over their adjusted capacity, all with
free tracks; detailed routing and the antenna check are clean. Floorplan and
placement took 20 s and the rest of the flow to GDS 95 s on eight threads;
synthesis reports 57 s of CPU time.

After closure the classes stand as below (``make path-classes GRADE=fast``,
the flow's extraction):

.. list-table::
   :header-rows: 1

   * - class
     - worst slack, ps
     - worst path
   * - tone energy and ranks
     - +25.3
     - ``u_tone_energy.g_pair[0].pair_energy[2]`` to
       ``u_rank_sorter.met_value[9]``
   * - mixer multiply
     - +28.3
     - ``u_mixer.stage_rotation_a_q[9]`` to ``u_mixer.mix_a_i[0]``
   * - FFT work registers
     - +31.9
     - ``u_corner_turn.sample_q[0]`` to a tone FFT ``value_over`` flag
   * - polyphase filter
     - +40.9
     - ``u_polyphase_filter.position_q[1]`` to an output register
   * - other
     - +42.5
     - ``u_viterbi.vit_accept`` to a ready-queue clock-gate enable
   * - ACS loop
     - +93.3
     - metric to metric, states 11 to 37
   * - input ports
     - +125.9
     - ``out_ready`` to the egress skid gate's enable
   * - output ports
     - +135.9
     - ``u_egress.out_data[0]`` to ``out_data[0]``
   * - SRAM reads, decoder
     - +555.1
     - survivor SRAM 1 to ``u_viterbi.survivor_word[53]``
   * - SRAM reads, corner turn
     - +578.1
     - corner-turn SRAM b1 to ``u_corner_turn.ct_b_i[0]``

Every class closed by synthesis and repair alone, so no Vt, sizing,
placement or clock-tree setting had to change and the RTL stays frozen. The
project's own checks pass on this layout with the grade's constraints
(``make checks GRADE=fast``):

.. code-block:: text

   PASS floorplan 51.0
   PASS insertion_delay 321.5
   PASS clock_transition 64.3
   PASS vt_share 6.75
   PASS hold_buffers 5.51
   PASS scan_shift 16/16
   PASS views 27.6

The views check includes the grade's abstract against the base's: all 109
pins, supplies too, on the same layers and shapes. The whole sign-off run of
this layout is ``s11_signoff_fast.rst``.
