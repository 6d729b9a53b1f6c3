s07: whole sign-off of the base stepping on r08
===============================================

The sign-off command's whole run on r08 (commit b8c8ddd, RTL of commit
d0233c6, layout rebuilt from committed files), with ``--record``. Its figures
replace the r07 row in ``signoff.csv``. The run's summary lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  crossings    6 of 6 items passed, 233 s
   PASS  electrical   13 of 13 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  corners      11 of 11 items passed, 312 s
   PASS  bench        16 of 16 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 692 s
   PASS  constrained  19 of 19 items passed, 693 s
   PASS  clocks       16 of 16 items passed, 694 s
   PASS  sdc          23 of 23 items passed, 694 s
   PASS  routing      6 of 6 items passed, 1029 s
   PASS  macros       15 of 15 items passed, 1034 s
   PASS  coverage     3 of 3 items passed, 1038 s
   PASS  power        4 of 4 items passed, 1332 s
   PASS  gatesim      24 of 24 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1473 s
   PASS  ir           2 of 2 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 1632 s
   PASS  rtl          7 of 7 items passed, 2032 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saimaa_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures against the previous whole run (s05 on r07):

.. list-table::
   :header-rows: 1

   * - figure
     - s05 (r07)
     - s07 (r08)
   * - setup slack at SS
     - +33.7 ps
     - +44.7 ps
   * - hold slack, worst corner
     - +9.1 ps
     - +7.4 ps
   * - worst data slew at SS
     - 114 ps
     - 115.6 ps
   * - synthesized cells (size check)
     - 34,620
     - 36,850
   * - placed cells
     - 45,776
     - 49,100
   * - cell area
     - 7,113.4 um2
     - 7,496.8 um2
   * - power on the workload
     - 61.65 mW
     - 61.83 mW
   * - IR drop, VDD / VSS
     - 1.44% / 1.46%
     - 1.44% / 1.46%
   * - frame latency (bench)
     - 263 cycles
     - 264 cycles
   * - mutants caught, all / control
     - passed (counts not kept in its record)
     - 30 of 30 / 19 of 20
   * - line and branch coverage
     - pass
     - 99.1% / 99.1%

The one surviving mutant is the egress's clock-gate enable for the dropped-word
counter, whose only effect is power. The frame latency grew by the cycle of
the ready queue's registered pick. DRC judges the 13 rule classes that stock
blocks keep and counts the rest as not judged, as before.
