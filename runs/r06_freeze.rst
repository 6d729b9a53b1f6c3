r06: the netlist at RTL freeze
==============================

The sixth netlist is the frozen RTL (34,634 cells, 9,304 registers, 378
clock gates). It fixed the outline: core 179.766 x 143.910 um, utilization
50.0% (cells 6,232 um2, macros 6,691 um2), 4,677 taps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - overflow
     - cells
   * - place (ideal clocks)
     - +15.6
     - 0
     - +8.8
     - -
     - 41,148
   * - clock tree
     - +23.2
     - 0
     - +9.9
     - -
     - 44,568
   * - global route, repaired
     - +23.2
     - 0
     - +10.0
     - 0
     - 45,844
   * - finish, extracted
     - +25.5
     - 0
     - +9.2
     - 0
     - 45,844

Worst placed paths: ``u_mixer.stage_rotation_a_q[8]`` to
``u_mixer.mix_a_i[7]`` (+15.6), the bank FFT's work registers (+20.1) and the
tone energy's squares (+21.1). Detailed route and antenna checks are clean;
SLVT 6.2% of cells; hold buffers 4,442 (4.8% of cell area); insertion delay
322.5 ps at SRAM bank 2 (project's own check).

Sign-off's timing, layout (power and IR not run), crossings, equiv, structure
and size passed: setup +31.1 ps, hold +8.9 ps. DRC and LVS were run on r05's
layout, not on this one.

ACS loop (design review R9). On the placed database at SS with estimated
parasitics and ideal clocks, the worst metric-to-metric path of the ACS array
runs from ``g_state[26]`` to ``g_state[13]`` through a ripple of full adders,
the modulo compare and the select:

.. code-block:: text

   u_viterbi.u_acs_array.g_state[26].u_acs.metric[0]/CLK -> QN   88.2
   ... 9 x FAx1, compare, select, start mux ...
   u_viterbi.u_acs_array.g_state[13].u_acs.metric[8]/D          955.1
   required (1111 - 30 uncertainty - 25 setup)                  1056.0
   slack                                                        +100.8

That is 867 ps of logic and wire after clock-to-Q, inside the review's budget
of 920 ps with LVT scan flops.
