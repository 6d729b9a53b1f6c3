s08: whole sign-off of the flight stepping on r08
=================================================

The sign-off command's whole run of ``signoff/saimaa_demod_flight.toml`` on
the flight ECO of r08 (commit b8c8ddd), with ``--record``. Every check that
judges the design passed and the run wrote the flight row of
``signoff.csv``. ``record`` failed only because ``signoff/pending`` still
held the row that s06 had left for it, and the command asks for a row under
which nothing fails to be removed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  structure    6 of 6 items passed, 125 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  crossings    6 of 6 items passed, 274 s
   PASS  parasitics   3 of 3 items passed, 281 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  corners      11 of 11 items passed, 289 s
   PASS  slack        36 of 36 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  macros       15 of 15 items passed, 309 s
   PASS  frozen       6 of 6 items passed, 316 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  routing      6 of 6 items passed, 692 s
   PASS  exceptions   3 of 3 items passed, 692 s
   PASS  constrained  19 of 19 items passed, 693 s
   PASS  clocks       16 of 16 items passed, 693 s
   PASS  sdc          23 of 23 items passed, 693 s
   PASS  power        4 of 4 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1176 s
   PASS  gatesim      24 of 24 items passed, 1335 s
   PASS  drc          3 of 3 items passed, 1356 s
   PASS  mutants      2 of 2 items passed, 1511 s
   PASS  rtl          7 of 7 items passed, 1905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row saimaa_demod_flight:record: remove the row
   SIGNOFF FAIL saimaa_demod_flight (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The row was removed, and the next whole run of the flight stepping (s09)
compares its figures with the recorded ones.

Figures of the run: setup +44.7 ps at SS, hold +2.3 ps at the worst corner
with 10 ps of hold uncertainty, 19 cells added by the ECO (0.039% of the
base's placed cells), cell area 7,498.2 um2, power 61.83 mW.
