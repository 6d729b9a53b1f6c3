s10: release 1.0, both steppings from a clean checkout
======================================================

The release run of ``make signoff RELEASE=1 SIGNOFF_JOBS=12`` on commit
3049eaf, from a fresh clone with an empty build folder. It rebuilt the base
stepping from RTL to GDS (synthesis, floorplan, placement, clock tree,
routing, finish; 8 threads), the flight stepping's ECO on it, and the hand-off
views of both (``make views``). It then ran the sign-off command with
``--release`` on each stepping, the project's own finished-layout checks on
each, and the four-state check. The whole target took 56.4 minutes and
exited 0.

``--release`` applies the release bars: no item may stay open (there is no
pending row), and an extra bench would not count (there is none). The lock
check compared the limits with the locked copy, the rebuilt check compared
the committed views under ``views/`` with the ones just built, and the record
check compared the run's figures with ``runs/signoff.csv``. No figure moved,
so nothing was recorded again.

A first start of the same run was stopped after eight minutes, because the
clone's location did not reach the locked limits and its lock check read
N/A; the run above started again from a fresh clone where it does.

The rebuilt layout repeats r08 exactly: 49,100 placed cells, 7,496.8 um2 of
cell area, flow WNS +37.4 ps and hold +8.7 ps at finish; the flight ECO adds
the same 19 cells.

Base stepping
-------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  electrical   13 of 13 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  corners      11 of 11 items passed, 183 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 194 s
   PASS  crossings    6 of 6 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  bench        16 of 16 items passed, 435 s
   PASS  exceptions   3 of 3 items passed, 454 s
   PASS  clocks       16 of 16 items passed, 455 s
   PASS  constrained  19 of 19 items passed, 455 s
   PASS  sdc          23 of 23 items passed, 455 s
   PASS  routing      6 of 6 items passed, 621 s
   PASS  macros       15 of 15 items passed, 795 s
   PASS  power        4 of 4 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  drc          3 of 3 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1013 s
   PASS  mutants      2 of 2 items passed, 1133 s
   PASS  rtl          7 of 7 items passed, 1426 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saimaa_demod: 30 passed; not applicable: frozen, antenna, levels, faults

Flight stepping
---------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  crossings    6 of 6 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  corners      11 of 11 items passed, 184 s
   PASS  frozen       6 of 6 items passed, 185 s
   PASS  bench        16 of 16 items passed, 186 s
   PASS  macros       15 of 15 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 262 s
   PASS  exceptions   3 of 3 items passed, 379 s
   PASS  constrained  19 of 19 items passed, 380 s
   PASS  clocks       16 of 16 items passed, 380 s
   PASS  sdc          23 of 23 items passed, 380 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  power        4 of 4 items passed, 671 s
   PASS  ir           2 of 2 items passed, 849 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  rtl          7 of 7 items passed, 1390 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saimaa_demod_flight: 31 passed; not applicable: antenna, levels, faults

Own checks and the four-state check
-----------------------------------

Base, then flight, then the four-state check of the RTL:

.. code-block:: text

   PASS floorplan 50.8
   PASS insertion_delay 333.7
   PASS clock_transition 66.0
   PASS vt_share 6.42
   PASS hold_buffers 5.01
   PASS scan_shift 16/16
   PASS views 34.4

   PASS floorplan 50.8
   PASS insertion_delay 333.7
   PASS clock_transition 66.0
   PASS vt_share 6.42
   PASS hold_buffers 5.02
   PASS scan_shift 16/16
   PASS views 29.4

   PASS xprop 0

Excerpts
--------

From the base stepping's report:

.. code-block:: text

   slack    setup/func/SS: 0.044677 ns, u_mixer.stage_rotation_b_q[10] to u_mixer.mix_b_i[5]
   slack    hold/func/FF: 0.007353 ns, u_viterbi.u_acs_array.g_state[25].u_acs.decision to u_viterbi.u_surv1.u_macro/wd_in[25]
   note     paths that touch fakeram7_128x64, fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
   electrical slew/func/SS: 0 pins over; worst hold12764/Y 0.1156 ns (at most 0.16)
   ir       drop/VDD: 1.4426 % (at most 2), 10.1 mV at u_corner_turn.u_ram_b1.u_macro
   ir       drop/VSS: 1.4636 % (at most 2), 10.2 mV at u_corner_turn.u_ram_b0.u_macro
   drc      the deck ran on 57 of the die's 285 windows; 62248 markers lie in 13 rules that stock blocks break too, and are not judged
   mutants  all: 100 % (at least 85), 30 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
   mutants  survivor 91 (control): rtl/egress.v:166: 'drop_events != 2'd0' stuck at 1, in the logic of u_egress.u_dropped_gate.enable
   goals    die_area_um2: 27647 (at most 27648)
   rebuilt  views/base/saimaa_demod_ss.lib: 0 entries differ from build/saimaa_demod/views/saimaa_demod_ss.lib
   record   setup_slack_ns: 0.044677, recorded as 0.044677 (within 0.0222)

From the flight stepping's report:

.. code-block:: text

   slack    hold/func/FF: 0.002347 ns, u_viterbi.u_acs_array.g_state[25].u_acs.decision to u_viterbi.u_surv1.u_macro/wd_in[25]
   electrical slew/func/SS: 0 pins over; worst hold12746/Y 0.1085 ns (at most 0.12)
   goals    flight_changed_cells_pct: 0.038682 (at most 3)
   frozen   6 of 6 items passed
   record   hold_slack_ns: 0.002347, recorded as 0.002347 (within 0.0222)

Figures against the runs that recorded them (s07 base, s08 and s09 flight):
equal in every recorded figure, to the last digit of ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - base (s10)
     - flight (s10)
   * - setup slack at SS
     - +44.7 ps
     - +44.7 ps
   * - hold slack, worst corner (FF, SRAM input)
     - +7.4 ps with 5 ps uncertainty
     - +2.3 ps with 10 ps uncertainty
   * - worst data slew at SS
     - 115.6 ps (limit 160)
     - 108.5 ps (limit 120)
   * - synthesized / placed cells
     - 36,850 / 49,100
     - 36,850 / 49,119
   * - cell area
     - 7,496.8 um2
     - 7,498.2 um2
   * - die area
     - 27,647 um2 (goal <= 27,648)
     - 27,647 um2
   * - power on the workload; IR drop VDD / VSS
     - 61.83 mW; 1.44% / 1.46%
     - 61.83 mW; 1.44% / 1.46%
   * - frame latency; cycles a symbol
     - 264; 4.0
     - 264; 4.0
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - line / branch coverage
     - 99.1% / 99.1%
     - 99.1% / 99.1%

The figures that rest on the SRAMs' typical-only views (both worst hold ends,
power and IR drop) stay estimates. DRC judged 57 of 285 windows, as the
command samples them, with no marker outside the 13 stock rule classes.
