s24: whole sign-off of the wide derivative and its flight stepping
===================================================================

Whole runs of the sign-off command on floorplan B of run r19 (with the ACS
gates at one level), on the flow of commit a4e8f03: the derivative
(``make grade-signoff GRADE=wide RECORD=1``) and then its flight stepping
(``make flight-signoff GRADE=wide RECORD=1``), at ``-j 10``, each with
``--record``. ``make GRADE=wide gds flight-gds own-views flight-views`` on
the committed files redid no stage first, so the layouts are those of run
r19. The seeded DRC draws of run r20 ran beside the flight stepping's run and
the repeat, at ``-j 3`` each.

The derivative's first whole run started before its hand-off views were
committed. Its ``rebuilt`` check, which runs first, found no
``views/wide/*.lef`` and failed; the other 28 checks passed and its figures
were recorded. The views were committed (2b2c9ba) and the run repeated on
the same layout. The runs took 25, 34 and 46 minutes, the later two on a
machine loaded to 20 on 15 cores by the DRC draws.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - derivative, first run
     - SIGNOFF FAIL
     - 28 passed, rebuilt failed (no committed views yet); frozen, antenna,
       levels, faults and record not applicable (record written)
   * - derivative, repeat
     - SIGNOFF PASS
     - 29 passed, rebuilt among them; frozen, antenna, levels, faults and
       record not applicable (record written again, the same figures)
   * - flight stepping
     - SIGNOFF PASS
     - 30 passed, frozen among them: 26 cells added, none moved, resized or
       removed (0.054%); antenna, levels, faults and record not applicable
       (record written)

``make GRADE=wide checks`` passed on both levels (run r19): floorplan 59.8,
insertion delay 297.3 ps, clock transition 66.6 ps, SLVT 5.81%, hold buffers
4.22% and 4.23%, scan shift 16/16, views 31.8 and 26.8 ps.

Figures against the compact
---------------------------

The compact's figures are those of release 3.0's release run s22.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - flight stepping
     - compact (s22)
   * - die
     - 171.234 x 138.240 um, 23,671 um2 (goal 23,700)
     - same
     - same
   * - setup WNS at SS
     - +37.7 ps
     - +37.7 ps
     - +21.4 ps
   * - hold, worst corner (uncertainty)
     - +9.4 ps (5 ps)
     - +4.5 ps (10 ps)
     - +8.9 ps (5 ps)
   * - worst data transition (limit)
     - 118.4 ps (160)
     - 108.5 ps (120)
     - 109.4 ps (160)
   * - workload power (goal 45.0 mW)
     - 36.34 mW
     - 36.35 mW
     - 37.56 mW
   * - IR drop, VDD / VSS (limit 2%)
     - 1.29% / 1.31%
     - 1.29% / 1.31%
     - 1.29% / 1.31%
   * - synthesized cells, placed cells, standard-cell area
     - 36,718, 47,811, 7,431.1 um2
     - 36,718, 47,837, 7,433.0 um2
     - 36,873, 48,399, 7,482.6 um2
   * - signal wire
     - 271,168 um
     - 271,260 um
     - 284,209 um
   * - DRC, default draw
     - pass, 51 of 252 windows
     - pass, 51 of 252 windows
     - pass, 51 of 252 windows

The worst setup end is the tone energy sums into the rank sorter, as in the
compact and the base, and the worst IR drop lies at the corner-turn macro
``u_ram_b0``, where the compact has it: the SRAM power that the analysis
takes is the same in both (4 x 3.0 mW against 8 x 1.5 mW for the banks).

Power split
-----------

``runs/power_split.py`` on the derivative's first run (review R30 expected
about 1.1 mW less than the compact):

.. code-block:: text

   SRAM clock-pin internal power, 10 macros      9.31 mW  0.93 mW a macro at 1.111 ns
   SRAM leakage and pin switching                1.32 mW
   per-macro figures added by the analysis      15.60 mW  1 mW a 128x64, 0.4 mW a 64x28, 3 mW a 256x128
   SRAMs together                               26.23 mW  sign-off macro_power_mw 26.23
   logic, clock tree and leakage together       10.11 mW
   workload power                               36.34 mW

   SRAM class       macros  clock duty  clock-pin power
   fakeram7_128x64       2       24.6%          1.19 mW
   fakeram7_64x28        4       76.2%          7.38 mW
   fakeram_256x128       4        7.6%          0.74 mW

Against the compact (9.89, 17.43 and 10.24 mW) the clock pins give 0.58 mW,
the leakage of four macros fewer 0.51 mW and the logic 0.13 mW, 1.22 mW in
all. Each 256x128 is clocked on 7.6% of cycles against a 256x64's 6.8%,
because it also takes the writes of both halves and the merge reads, but
there are half as many.

The released levels
-------------------

A clean clone of commit 52ada4b, which holds every flow, constraint and
script change of the derivative, built the five released levels (``make
GRADE=base gds``, ``GRADE=compact gds``, ``GRADE=fast gds`` and both flight
ECOs, at 8 threads). Every DEF, and the base's synthesized netlist, equals
that of a clean rebuild of release 3.0's commit a92f37b byte for byte:

.. code-block:: text

   a2cf4815eb88aa3b...  saimaa_demod/5_final.def
   33d7f1698447befc...  saimaa_demod_flight/5_final.def
   74c8d2554d36e460...  saimaa_demod_fast/5_final.def
   7ed60676f90b50cd...  saimaa_demod_compact/5_final.def
   e82fe3bdd79a9c43...  saimaa_demod_compact_flight/5_final.def
   583a927cadd696c7...  saimaa_demod/synth.v

Not run here: the release run of release 4.0 (all seven levels from a clean
checkout), which the record of this run prepares.
