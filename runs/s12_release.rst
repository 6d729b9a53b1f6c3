s12: release 1.1, both steppings and the 1 GHz grade from a clean checkout
==========================================================================

The release run of ``make signoff RELEASE=1 SIGNOFF_JOBS=12`` on commit
9c7cb88, from a fresh clone with an empty build folder. It rebuilt the base
stepping from RTL to GDS, the flight stepping's ECO on it, the 1 GHz grade
from RTL to GDS (``GRADE=fast``), and the hand-off views of all three
(``make views``), each layout on 8 threads. It then ran the sign-off command
with ``--release`` on each, the project's own finished-layout checks on each
with its own constraints, and the four-state check. The whole target took
89.6 minutes and exited 0.

``--release`` applies the release bars: no item may stay open (there is no
pending row) and an extra bench would not count (there is none). On each of
the three, the lock check compared the limits, the bench and its cases with
the locked copies, the rebuilt check compared the committed views under
``views/`` with the ones just built, and the record check compared the run's
figures with ``runs/signoff.csv``: the base and flight rows of release 1.0
and the grade's rows recorded by run s11. No figure moved, so nothing was
recorded again.

CI (``env HOME= .ci/run``) then passed from a clean clone of commit 1cce9b5,
which records this run: 12 items in 11.5 minutes, of which the grade's
global placement took 46 s, its equivalence proof 19 s and its early
sign-off 120 s.

The rebuilt layouts repeat their runs exactly: the base and flight DEF files
equal r08's and its ECO's byte for byte, as the grade's equals r09's. Base:
49,100 placed cells, flow WNS +37.4 ps at finish, the ECO adding the same 19
cells; grade: 49,538 cells, flow WNS +25.3 ps.

Base stepping
-------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  crossings    6 of 6 items passed, 169 s
   PASS  electrical   13 of 13 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  corners      11 of 11 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 218 s
   PASS  bench        16 of 16 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 347 s
   PASS  macros       15 of 15 items passed, 382 s
   PASS  exceptions   3 of 3 items passed, 467 s
   PASS  constrained  19 of 19 items passed, 468 s
   PASS  clocks       16 of 16 items passed, 468 s
   PASS  sdc          23 of 23 items passed, 468 s
   PASS  power        4 of 4 items passed, 768 s
   PASS  drc          3 of 3 items passed, 992 s
   PASS  gatesim      24 of 24 items passed, 1004 s
   PASS  routing      6 of 6 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  mutants      2 of 2 items passed, 1176 s
   PASS  rtl          7 of 7 items passed, 1474 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saimaa_demod: 30 passed; not applicable: frozen, antenna, levels, faults

Flight stepping
---------------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  macros       15 of 15 items passed, 194 s
   PASS  electrical   13 of 13 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  slack        36 of 36 items passed, 205 s
   PASS  corners      11 of 11 items passed, 206 s
   PASS  crossings    6 of 6 items passed, 210 s
   PASS  frozen       6 of 6 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  exceptions   3 of 3 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 488 s
   PASS  constrained  19 of 19 items passed, 488 s
   PASS  sdc          23 of 23 items passed, 488 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  power        4 of 4 items passed, 806 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1208 s
   PASS  rtl          7 of 7 items passed, 1528 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saimaa_demod_flight: 31 passed; not applicable: antenna, levels, faults

1 GHz grade
-----------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    6 of 6 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 184 s
   PASS  electrical   13 of 13 items passed, 185 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  corners      11 of 11 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  macros       15 of 15 items passed, 405 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  exceptions   3 of 3 items passed, 596 s
   PASS  constrained  19 of 19 items passed, 597 s
   PASS  clocks       16 of 16 items passed, 597 s
   PASS  sdc          23 of 23 items passed, 597 s
   PASS  bench        16 of 16 items passed, 646 s
   PASS  coverage     3 of 3 items passed, 757 s
   PASS  drc          3 of 3 items passed, 873 s
   PASS  power        4 of 4 items passed, 933 s
   PASS  gatesim      24 of 24 items passed, 990 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  mutants      2 of 2 items passed, 1130 s
   PASS  rtl          7 of 7 items passed, 1413 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saimaa_demod_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks and the four-state check
-----------------------------------

Base, then flight, then the grade, then the four-state check of the RTL:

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

   PASS floorplan 51.0
   PASS insertion_delay 321.5
   PASS clock_transition 64.3
   PASS vt_share 6.75
   PASS hold_buffers 5.51
   PASS scan_shift 16/16
   PASS views 27.6

   PASS xprop 0

Excerpts
--------

From the grade's report:

.. code-block:: text

   slack      setup/func/SS: 0.030665 ns (at least 0), u_tone_energy.g_pair[0].pair_energy[2]/QN to u_rank_sorter.met_value[9]/D
   slack      hold/func/FF: 0.007998 ns (at least 0), u_viterbi.u_acs_array.g_state[33].u_acs.decision/QN to u_viterbi.u_surv1.u_macro/wd_in[33]
   slack      output_setup/func/SS: 0.1691 ns (at least 0), u_egress.out_data[0]/QN to out_data[0]
   electrical slew/func/SS: 0 pins over; worst hold12215/Y 0.114 ns (at most 0.16)
   ir         drop/VDD: 1.5757 % (at most 2), 11 mV at u_corner_turn.u_ram_b1.u_macro (74.599, 61.44)
   ir         drop/VSS: 1.5984 % (at most 2), 11.2 mV at u_corner_turn.u_ram_b0.u_macro (74.599, 69.144)
   clocks     port_skew/func/SS/core_clk: 0.016373 ns (at most 0.05), u_viterbi.u_acs_array.g_state[63].u_acs.metric[2]/CLK at 0.2549, mean 0.2386; 0 of 68 port registers over
   goals      bench_frame_latency_cycles: 264 (at most 270)
   goals      die_area_um2: 27647 (at most 27648)
   mutants    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   drc        the deck ran on 57 of the die's 285 windows; --seed draws others
   drc        61386 markers lie in 12 rules that stock blocks break too, and are not judged
