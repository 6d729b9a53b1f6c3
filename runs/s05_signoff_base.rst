s05: whole sign-off of the base stepping
========================================

The sign-off command's whole run on r07 (commit 43a4391, layout rebuilt from
committed files, GDS streamed after the new grid), with ``--record``. Its
figures are in ``signoff.csv``. The run's summary lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 101 s
           note: the design has 34603 of the 96000 cells planned
   PASS  design       14 of 14 items passed, 103 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  bench        16 of 16 items passed, 248 s
   PASS  crossings    6 of 6 items passed, 364 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  electrical   13 of 13 items passed, 518 s
   PASS  parasitics   3 of 3 items passed, 525 s
   PASS  coverage     3 of 3 items passed, 544 s
   PASS  slack        36 of 36 items passed, 544 s
           note: paths that touch fakeram7_128x64, fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 548 s
   PASS  lvs          7 of 7 items passed, 880 s
   PASS  macros       15 of 15 items passed, 1095 s
   PASS  exceptions   3 of 3 items passed, 1614 s
   PASS  constrained  19 of 19 items passed, 1615 s
   PASS  clocks       16 of 16 items passed, 1616 s
   PASS  sdc          23 of 23 items passed, 1616 s
   PASS  rtl          7 of 7 items passed, 1775 s
           note: not a full proof: 662 of 28844 compare points rest on 20000 random cycles (u_bank_fft.g_work[3].value_im[0], u_bank_fft.g_work[3].value_im[10], u_bank_fft.g_work[3].value_im[11] and 659 more)
   PASS  routing      6 of 6 items passed, 1907 s
   PASS  gatesim      24 of 24 items passed, 2202 s
   PASS  power        4 of 4 items passed, 2301 s
   PASS  drc          3 of 3 items passed, 2532 s
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
           note: 60205 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2728 s
   PASS  mutants      2 of 2 items passed, 2761 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saimaa_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run:

.. code-block:: text

   bench_cycles=31919
   bench_symbol_cycles=4
   bench_hop_overhead_cycles=5
   bench_frame_latency_cycles=263
   synth_cells=34620
   die_area_um2=27647
   core_area_um2=25870
   cell_area_um2=7113.4
   wire_length_um=2.7827e+05
   power_mw=61.653
   period_ns=1.111
   setup_slack_ns=0.033707
   hold_slack_ns=0.009089
   timed_endpoints=39826
   exceptions=6
   excepted_endpoints=184
   max_delays_ns=11.111
