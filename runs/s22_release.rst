s22: release 3.0, five levels from a clean checkout
===================================================

What was run
------------

The release target ``make signoff RELEASE=1 SIGNOFF_JOBS=10`` on commit
a92f37b, in a fresh clone with an empty build folder. It synthesized the 2.0
RTL, laid out the base from RTL to GDS, ran the flight stepping's ECO on it,
laid out the 1 GHz grade from the same RTL, laid out the compact from the
base's synthesized netlist, ran the flight ECO on the compact, wrote the
hand-off views of all five, each layout on 8 threads, and then ran the
sign-off command with ``--release`` on each level, the project's own
finished-layout checks on each with its own settings and constraints, the
four-state check and the capture-assertion check. The whole target took
145.7 minutes and exited 0. The last eleven seeded DRC draws of run r18 and
CI (from a clean clone of commit 143d364) ran beside it.

An earlier release run, on commit 8e91cb7 with ``RECORD=1`` as well,
rebuilt the same five layouts byte for byte and passed every own check in
23.2 minutes, but each of its five sign-off runs ended at once with
"SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own". The record of the two compact levels had already been
written by their whole runs s21, so commit a92f37b makes the Makefile refuse
``RELEASE=1`` with ``RECORD=1`` before any work starts, and the release run
above compared with the record instead. That first run judged nothing and
counts for nothing here.

What was not run: no level was recorded in this run (the sign-off command
compares a release with the record written by s19 and s21); the seeded DRC
draws of runs r16 and r18 are not part of the release target, which runs the
default draw of each level; CI is a run of its own.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict with the release bars
     - checks
   * - base
     - SIGNOFF PASS
     - 30 passed; frozen, antenna, levels and faults not applicable
   * - flight stepping
     - SIGNOFF PASS
     - 31 passed, frozen among them (23 cells added, 0.046%)
   * - 1 GHz grade
     - SIGNOFF PASS
     - 30 passed
   * - compact
     - SIGNOFF PASS
     - 30 passed
   * - compact flight stepping
     - SIGNOFF PASS
     - 31 passed, frozen among them (18 cells added, 0.037%)

On every level the lock, the rebuilt views and the record were compared and
passed; nothing is pending.

The five DEF files equal those of the working builds from which s19 and s21
recorded the levels, byte for byte, and so the base, the flight stepping and
the grade equal release 2.0's (run s20). The compact's default-seed DRC draw
checked the same 51 windows as s21's.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - flight
     - grade
     - compact
     - compact flight
   * - die
     - 27,647 um2
     - 27,647 um2
     - 27,647 um2
     - 23,671 um2
     - 23,671 um2
   * - setup WNS at SS
     - +36.5 ps
     - +36.5 ps
     - +29.8 ps
     - +21.4 ps
     - +21.4 ps
   * - hold, worst corner
     - +8.8 ps
     - +4.2 ps
     - +8.8 ps
     - +8.9 ps
     - +4.1 ps
   * - workload power (goal)
     - 37.61 mW (45.0)
     - 37.62 mW (45.0)
     - 38.53 mW (48.0)
     - 37.56 mW (45.0)
     - 37.56 mW (45.0)

The own checks, in the log of the make target:

.. code-block:: text

   base                         flight                       grade                        compact                      compact flight
   PASS floorplan 50.7          PASS floorplan 50.7          PASS floorplan 50.9          PASS floorplan 59.9          PASS floorplan 59.9
   PASS insertion_delay 324.4   PASS insertion_delay 324.4   PASS insertion_delay 289.8   PASS insertion_delay 322.5   PASS insertion_delay 322.5
   PASS clock_transition 65.3   PASS clock_transition 65.3   PASS clock_transition 66.8   PASS clock_transition 66.4   PASS clock_transition 66.4
   PASS vt_share 5.10           PASS vt_share 5.10           PASS vt_share 8.30           PASS vt_share 5.89           PASS vt_share 5.89
   PASS hold_buffers 4.53       PASS hold_buffers 4.53       PASS hold_buffers 4.27       PASS hold_buffers 4.17       PASS hold_buffers 4.19
   PASS scan_shift 16/16        PASS scan_shift 16/16        PASS scan_shift 16/16        PASS scan_shift 16/16        PASS scan_shift 16/16
   PASS views 30.9              PASS views 32.1              PASS views 28.0              PASS views 25.1              PASS views 20.1
   PASS xprop 0
   PASS capture_assertions 4 of 4 moved captures caught
