Runs
====

Every run of the full-size design that decided something, in order. Layout
runs are named after the netlist they started from; each later netlist
followed an RTL change, except r09, the 1 GHz grade's synthesis of the frozen
RTL at its own period. Times are in ps at SS (setup) and at the worse of SS
and FF (hold), after extraction where the stage is ``finish`` and with
estimated parasitics before. Area is standard-cell area in um2, without the
macros' 6,691 um2. ``-`` means the stage does not measure the column.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - r01
     - global route, stopped
     - -71.8
     - -602.5
     - -205.6
     - -
     - -
     - 44,217
     - 6,956
     - ``r01_port_budgets.rst``
   * - r02
     - detailed route, stopped
     - +30.7
     - 0
     - +10.2
     - 18 edges
     - -
     - 45,948
     - 7,111
     - ``r02_sram_tracks.rst``
   * - r03
     - finish, stopped
     - +17.2
     - 0
     - +10.1
     - 0
     - -
     - 46,040
     - 7,130
     - ``r03_fillers.rst``
   * - r04
     - finish; sign-off timing and layout
     - +27.5
     - 0
     - +7.3
     - 0
     - 0
     - 46,613
     - 7,194
     - ``r04_first_routed.rst``
   * - r05
     - finish; sign-off timing, layout, logic, decks
     - +22.2
     - 0
     - +8.8
     - 0
     - 0
     - 46,599
     - 7,203
     - ``r05_sram_clocks_scan_hold.rst``
   * - r06
     - finish (RTL freeze); sign-off timing, layout, logic
     - +25.5
     - 0
     - +9.2
     - 0
     - 0
     - 45,844
     - 7,118
     - ``r06_freeze.rst``
   * - r07
     - whole sign-off
     - +27.9
     - 0
     - +9.2
     - 0
     - 0
     - 45,776
     - 7,113
     - ``r07_ir_drop.rst``
   * - r08
     - whole sign-off (RTL of design review R12 and R13)
     - +37.4
     - 0
     - +8.7
     - 0
     - 0
     - 49,100
     - 7,497
     - ``r08_plan_cases.rst``
   * - r09
     - whole sign-off; the 1 GHz grade's first layout, at 1.000 ns
     - +25.3
     - 0
     - +9.3
     - 0
     - 0
     - 49,538
     - 7,565
     - ``r09_fast_grade.rst``
   * - r11
     - whole sign-off; release 1.2's base with spare cells (the grade and the
       flight ECO rebuilt likewise)
     - +20.8
     - 0
     - +8.8
     - 0
     - 0
     - 49,333
     - 7,504
     - ``r11_spare_cells.rst``
   * - r12
     - whole sign-off; the header check revision on r11 and on its flight ECO
     - +20.8
     - 0
     - +8.8
     - 0
     - 0
     - 49,333
     - 7,504
     - ``r12_header_eco.rst``
   * - r14
     - whole sign-off; the header check revisions again, with the slew repair
       from free spares
     - +20.8
     - 0
     - +8.8
     - 0
     - 0
     - 49,333
     - 7,504
     - ``r14_header_slew.rst``
   * - r15
     - finish, then whole sign-off (s19); release 2.0's RTL with the SRAM
       clock gates on the register tree, seven tree-script attempts, the
       pins from release 1.2.1's pin plan
     - +20.4
     - 0
     - +9.4
     - 0
     - 0
     - 49,580
     - 7,602
     - ``r15_sram_clock_gates.rst``
   * - r17 A
     - finish; the compact outline, the ACS fence over the whole band
     - +30.7
     - 0
     - +6.0
     - 124, rerouted
     - 0
     - 50,427
     - 7,624
     - ``r17_compact_floorplans.rst``
   * - r17 B
     - finish; the compact, the fence cut to the array's registers at 65%
     - +19.6
     - 0
     - +8.7
     - 42, rerouted
     - 0
     - 48,800
     - 7,476
     - ``r17_compact_floorplans.rst``
   * - r17 C
     - finish, then whole sign-off (s21); the compact, the fence holding the
       whole array at 65%, kept
     - +10.8
     - 0
     - +9.5
     - 0
     - 0
     - 48,399
     - 7,483
     - ``r17_compact_floorplans.rst``
   * - r19 A
     - finish; the wide derivative, 12 um bank channels
     - +28.9
     - 0
     - +6.2
     - 2, rerouted
     - 0
     - 48,267
     - 7,464
     - ``r19_wide_floorplans.rst``
   * - r19 B
     - finish; the wide derivative, 8 um bank channels, kept
     - +35.9
     - 0
     - +9.3
     - 1, rerouted
     - 0
     - 47,885
     - 7,446
     - ``r19_wide_floorplans.rst``
   * - r19 C
     - finish; B with the ACS fence between the channel exits
     - +38.6
     - 0
     - +9.5
     - 0
     - 0
     - 47,854
     - 7,436
     - ``r19_wide_floorplans.rst``
   * - r19 B2
     - finish, then sign-off's slack and electrical checks and the flight
       ECO; B with the ACS array's group gates at one tree level
     - +30.4
     - 0
     - +9.2
     - 6, rerouted
     - 0
     - 47,811
     - 7,431
     - ``r19_wide_floorplans.rst``

Function runs of the sign-off command:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
     - record
   * - s01
     - lock, design, bench
     - pass; symbol_cycles 4.0, frame_latency_cycles 262
     - this table
   * - s02
     - coverage, mutants
     - coverage pass; mutants 24 of 30 and 13 of 20, under the bars
     - ``s02_mutants.rst``
   * - s03
     - whole sign-off of r06
     - 27 passed; ir and record failed
     - ``r07_ir_drop.rst``
   * - s04
     - whole sign-off of r07, stopped
     - lvs failed on a GDS streamed before the new grid
     - ``r07_ir_drop.rst``
   * - s05
     - whole sign-off of r07, recorded
     - SIGNOFF PASS, 28 passed
     - ``s05_signoff_base.rst``
   * - s06
     - whole sign-off of the flight ECO of r07
     - 29 passed; record failed (run without ``--record``)
     - ``s06_signoff_flight.rst``
   * - s07
     - whole sign-off of r08, recorded
     - SIGNOFF PASS, 28 passed
     - ``s07_signoff_base.rst``
   * - s08
     - whole sign-off of the flight ECO of r08, recorded
     - 29 passed; record failed on the stale pending row
     - ``s08_signoff_flight.rst``
   * - s09
     - whole sign-off of the flight ECO of r08
     - SIGNOFF PASS, 30 passed
     - ``s09_signoff_flight.rst``
   * - s10
     - release 1.0: ``make signoff RELEASE=1`` from a clean checkout of
       commit 3049eaf, both steppings rebuilt from RTL with their views
     - SIGNOFF PASS with the release bars: base 30 passed, flight 31
       passed, rebuilt and record compared; own checks pass
     - ``s10_release.rst``
   * - s11
     - whole sign-off of the 1 GHz grade on r09, recorded
     - SIGNOFF PASS, 29 passed
     - ``s11_signoff_fast.rst``
   * - s12
     - release 1.1: ``make signoff RELEASE=1`` from a clean checkout of
       commit 9c7cb88, both steppings and the grade rebuilt from RTL with
       their views
     - SIGNOFF PASS with the release bars: base 30 passed, flight 31, grade
       30, rebuilt and record compared; own checks pass on all three
     - ``s12_release.rst``
   * - r10
     - lock, design, bench, coverage, mutants of the header check revision;
       its new cases on the frozen RTL and on the unrevised netlists
     - pass on the revision; ``header_inside`` fails on the unrevised design
     - ``r10_header_cases.rst``
   * - s13
     - release 1.2's levels before the release: every check but DRC (and
       mutants on the unchanged RTL), recorded; the first base run was
       stopped by the tie nets' names, a second ran out of memory beside two
       others
     - base revision all passed; flight revision failed electrical only
     - ``r11_spare_cells.rst``, ``r12_header_eco.rst``
   * - s14
     - seeded DRC draws: eleven on the base, four on each revision
     - every draw passed; base 90.03% of signal wire checked, every window
       with a changed wire of both revisions checked
     - ``r13_drc_coverage.rst``
   * - s15
     - release 1.2: ``make signoff RELEASE=1`` from a clean checkout of
       commit 39e871b, all five levels rebuilt from RTL with their views
     - SIGNOFF PASS with the release bars on base (30), flight (31), grade
       (30) and base revision (31); flight revision 30 passed, electrical
       failed
     - ``s15_release.rst``
   * - s16
     - whole sign-off of both header check revisions of r14 (the flight one
       with the release bars, both recorded); four seeded DRC draws on each
     - SIGNOFF PASS: flight revision 31 passed with the release bars, both
       30 passed recorded; every window with a changed wire checked
     - ``s16_revisions.rst``
   * - s17
     - release 1.2.1: ``make signoff RELEASE=1`` from a clean checkout of
       commit b120c00, all five levels rebuilt from RTL with their views
     - SIGNOFF PASS with the release bars on all five: base (30), flight
       (31), grade (30), base revision (31), flight revision (31); own
       checks pass on all five
     - ``s17_release.rst``
   * - s18
     - seeded DRC draws: eleven on the flight stepping (the base's seeds) and
       eleven on the grade (its own, chosen from probed window sets)
     - every draw passed; flight stepping 90.04% and grade 90.53% of signal
       wire checked
     - ``r13_drc_coverage.rst``

   * - s19
     - whole sign-off of release 2.0's base, flight stepping and grade on the
       r15 layouts, each recorded
     - SIGNOFF PASS: base 29, flight 30, grade 29 passed; power 37.6, 37.6
       and 38.5 mW within the goals
     - ``s19_signoff.rst``
   * - r16
     - DRC coverage of the 2.0 layouts: probed seeds, chosen after the
       release draw, and their draws
     - every draw passed; 90.44% of the base's and the flight stepping's
       signal wire and 90.22% of the grade's in checked windows, 12 draws each
     - ``r16_drc_coverage.rst``
   * - s20
     - release 2.0: ``make signoff RELEASE=1`` from a clean checkout of
       commit 4aa107c, the three levels rebuilt from RTL with their views
     - SIGNOFF PASS with the release bars on base (30), flight (31) and grade
       (30); own checks, four-state and capture assertions pass; 108.9
       minutes
     - ``s20_release.rst``
   * - s21
     - whole sign-off of the compact and its flight stepping on the r17 C
       layout with the compact's pin plan, each recorded
     - SIGNOFF PASS: compact 29, compact flight 30 passed; power 37.56 mW,
       die 23,671 um2 within the goals; own checks pass on both
     - ``s21_compact_signoff.rst``
   * - r18
     - DRC coverage of the compact layouts: probed seeds, chosen after the
       release draw, and their draws on both compact levels
     - every draw passed; 91.75% of each compact level's signal wire in
       checked windows, 12 draws each, the compact flight stepping on the
       compact's seeds
     - ``r18_drc_coverage.rst``
   * - s22
     - release 3.0: ``make signoff RELEASE=1`` from a clean checkout of
       commit a92f37b, the five levels rebuilt with their views
     - SIGNOFF PASS with the release bars on base (30), flight (31), grade
       (30), compact (30) and compact flight (31); own checks, four-state and
       capture assertions pass; 145.7 minutes
     - ``s22_release.rst``
   * - s23
     - the wide derivative's RTL: the sign-off command's coverage and
       mutants, capture assertions, four-state check, equivalence and scan
       shift of its placed netlist; CI timed from clean clones, one item
       after another and in four lanes
     - coverage 99.41% of lines, 99.20% of branches; mutants 30 of 30 and
       19 of 20; 3 of 3 moved captures caught; CI 24 of 24 in 12.6 minutes
       in lanes (29.5 one after another)
     - ``s23_wide_rtl_checks.rst``
   * - r20
     - DRC coverage of the wide layouts: probed seeds, chosen after the
       release draw, and their draws on both wide levels
     - every draw passed; 90.30% of the wide's and 90.31% of the wide
       flight stepping's signal wire in checked windows, 12 draws each, the
       flight stepping on the wide's seeds
     - ``r20_drc_coverage_wide.rst``

The whole sign-off runs and their figures are in ``signoff.csv`` once a run
has been recorded with ``--record``.
