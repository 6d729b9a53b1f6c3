s06: whole sign-off of the flight stepping
==========================================

The sign-off command's whole run of ``signoff/saimaa_demod_flight.toml`` on the
flight ECO of r07 (commit 6ada231). Every check that judges the design passed;
``record`` failed only because the run was not started with ``--record``, so
``runs/signoff.csv`` has no row for the flight stepping yet. The run's summary
lines:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 158 s
   PASS  size         2 of 2 items passed, 212 s
   PASS  design       14 of 14 items passed, 217 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  structure    6 of 6 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 634 s
   PASS  electrical   13 of 13 items passed, 782 s
   PASS  parasitics   3 of 3 items passed, 786 s
   PASS  frozen       6 of 6 items passed, 795 s
   PASS  slack        36 of 36 items passed, 806 s
   PASS  corners      11 of 11 items passed, 807 s
   PASS  crossings    6 of 6 items passed, 816 s
   PASS  lvs          7 of 7 items passed, 1040 s
   PASS  coverage     3 of 3 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 1608 s
   PASS  bench        16 of 16 items passed, 1615 s
   PASS  macros       15 of 15 items passed, 1615 s
   PASS  power        4 of 4 items passed, 1989 s
   PASS  rtl          7 of 7 items passed, 2046 s
   PASS  exceptions   3 of 3 items passed, 2201 s
   PASS  constrained  19 of 19 items passed, 2203 s
   PASS  clocks       16 of 16 items passed, 2203 s
   PASS  sdc          23 of 23 items passed, 2204 s
   PASS  ir           2 of 2 items passed, 2209 s
   PASS  gatesim      24 of 24 items passed, 2407 s
   PASS  drc          3 of 3 items passed, 2595 s
   PASS  mutants      2 of 2 items passed, 2759 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for saimaa_demod_flight: run once with --record, and commit it
   SIGNOFF FAIL saimaa_demod_flight (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Figures of the run:

.. code-block:: text

   bench_cycles=31919
   bench_symbol_cycles=4
   bench_hop_overhead_cycles=5
   bench_frame_latency_cycles=263
   synth_cells=34620
   die_area_um2=27647
   core_area_um2=25870
   cell_area_um2=7115.3
   wire_length_um=2.7832e+05
   power_mw=61.654
   period_ns=1.111
   setup_slack_ns=0.033707
   hold_slack_ns=0.004627
   timed_endpoints=39826
   exceptions=6
   excepted_endpoints=184
   max_delays_ns=11.111
   flight_changed_cells_pct=0.056766
