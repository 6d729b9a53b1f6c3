s17: release 1.2.1, five levels from a clean checkout
=====================================================

The release run of ``make signoff RELEASE=1 SIGNOFF_JOBS=10`` on commit
b120c00, from a fresh clone with an empty build folder. As in release run
s15, it rebuilt the base stepping from RTL to GDS with its spare cells, the
flight stepping's ECO on it, the 1 GHz grade from RTL to GDS, both header
check revisions (now with the slew repair of run r14) on the base's and the
flight stepping's routed databases, the revision's patched sources and
synthesized RTL, and the hand-off views of all five, each layout on 8
threads. It then ran the sign-off command with ``--release`` on each level,
the project's own finished-layout checks on each with its own constraints
(the revisions with ``--spares-in-use`` and their stepping's pins), and the
four-state check. The whole target took 163 minutes and exited 0. Seeded DRC
draws of the flight stepping and the grade (run s18) ran beside it on three
cores each.

The five DEF files equal those of the working builds from which the levels
were recorded, byte for byte: the base, the flight stepping and the grade
are release 1.2's layouts, and the revisions those of run r14. The record
check found every recorded figure within its bound on every level.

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
     - 31 passed
   * - 1 GHz grade
     - SIGNOFF PASS
     - 30 passed
   * - base header revision
     - SIGNOFF PASS
     - 31 passed, frozen among them: 0 cells added, removed, resized or
       moved, 82 nets rerouted, no change on M5 to M9, V4 to V9 and Pad
   * - flight header revision
     - SIGNOFF PASS
     - 31 passed, frozen as above with 87 nets rerouted; electrical: 0 pins
       over 120 ps, worst ``_54075_/B`` at 107.4 ps, outside the change

Both revisions' function checks ran on the patched RTL, model, bench and
cases: the bench's 16 items passed with the new cases, coverage read 99.14%
of lines and branches, and mutants 30 of 30 and 19 of 20.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - flight
     - grade
     - base revision
     - flight revision
   * - setup WNS
     - +32.9 ps
     - +32.9 ps
     - +40.5 ps
     - +32.9 ps
     - +32.9 ps
   * - hold WNS
     - +8.7 ps
     - +4.0 ps
     - +8.8 ps
     - +8.7 ps
     - +4.0 ps
   * - worst data slew at SS
     - 118.6 ps
     - 107.4 ps
     - 113.0 ps
     - 118.6 ps
     - 107.4 ps (limit 120)
   * - placed cells (spares in use)
     - 49,333
     - 49,376
     - 49,572
     - 49,333 (42)
     - 49,376 (47)
   * - signal wire
     - 299,372 um
     - 299,416 um
     - 303,174 um
     - 300,669 um
     - 300,734 um
   * - IR drop VDD / VSS
     - 1.44% / 1.46%
     - 1.44% / 1.46%
     - 1.58% / 1.60%
     - 1.44% / 1.46%
     - 1.44% / 1.46%
   * - workload power
     - 61.81 mW
     - 61.81 mW
     - 66.37 mW
     - 61.83 mW
     - 61.84 mW
   * - DRC markers outside the stock classes
     - 0
     - 0
     - 0
     - 0
     - 0

Own checks
----------

Every check passed on every level with its own constraints, and the
four-state check (``make xprop``) passed. The figures equal s15's but for
the spares in use:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - flight
     - grade
     - base revision
     - flight revision
   * - floorplan and spares (utilization at freeze)
     - 50.6%
     - 50.6%
     - 50.9%
     - 50.6%, 42 spares in use
     - 50.6%, 47 spares in use
   * - core_clk insertion delay
     - 325.6 ps
     - 325.6 ps
     - 328.0 ps
     - 325.6 ps
     - 325.6 ps
   * - clock transition
     - 67.5 ps
     - 67.5 ps
     - 63.3 ps
     - 67.5 ps
     - 67.5 ps
   * - SLVT share
     - 7.80%
     - 7.79%
     - 8.52%
     - 7.80%
     - 7.79%
   * - hold buffers
     - 5.04%
     - 5.06%
     - 5.04%
     - 5.04%
     - 5.06%
   * - scan shift
     - 16 of 16 chains
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - views, smallest margin
     - 33.8 ps
     - 28.8 ps
     - 22.4 ps
     - 33.8 ps
     - 28.8 ps

CI (``env HOME= .ci/run``) passed from a clean clone of commit b120c00: 13
items, none failed, in 14.0 minutes, the revision's patched bench taking
62 s of it.

What was not run
----------------

DRC in this run covers the 57 windows of its own draw on each level; the
seeded draws that bring the base, the flight stepping and the grade to 90%
and check every window of the revisions' changed wires are runs r13, s16
and s18.
