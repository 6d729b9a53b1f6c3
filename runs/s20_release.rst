s20: release 2.0, three levels from a clean checkout
====================================================

The release run of ``make signoff RELEASE=1 SIGNOFF_JOBS=10`` on commit
4aa107c, from a fresh clone with an empty build folder. It synthesized the
2.0 RTL, laid out the base from RTL to GDS with its spare cells and SRAM clock
gates, ran the flight stepping's ECO on it, laid out the 1 GHz grade from the
same RTL, wrote the hand-off views of all three, each layout on 8 threads,
and then ran the sign-off command with ``--release`` on each level, the
project's own finished-layout checks on each with its own constraints, the
four-state check and the capture-assertion check. The whole target took
108.9 minutes and exited 0. Seeded DRC draws of run r16 ran beside it on six
cores.

The three DEF files equal those of the working builds from which run s19
recorded the levels, byte for byte, and each default-seed DRC draw checked
the same 57 windows as s19's. The record check found every recorded figure
within its bound on every level.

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

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - flight
     - grade
   * - setup WNS at SS
     - +36.5 ps
     - +36.5 ps
     - +29.8 ps
   * - hold, worst corner
     - +8.8 ps
     - +4.2 ps
     - +8.8 ps
   * - workload power (goal)
     - 37.61 mW (45.0)
     - 37.62 mW (45.0)
     - 38.53 mW (48.0)
   * - IR drop, worse rail
     - 1.18%
     - 1.18%
     - 1.21%

The own checks, in the log of the make target:

.. code-block:: text

   PASS floorplan 50.7          PASS floorplan 50.7          PASS floorplan 50.9
   PASS insertion_delay 324.4   PASS insertion_delay 324.4   PASS insertion_delay 289.8
   PASS clock_transition 65.3   PASS clock_transition 65.3   PASS clock_transition 66.8
   PASS vt_share 5.10           PASS vt_share 5.10           PASS vt_share 8.30
   PASS hold_buffers 4.53       PASS hold_buffers 4.53       PASS hold_buffers 4.27
   PASS scan_shift 16/16        PASS scan_shift 16/16        PASS scan_shift 16/16
   PASS views 30.9              PASS views 32.1              PASS views 28.0
   PASS xprop 0
   PASS capture_assertions 4 of 4 moved captures caught

(base, flight stepping and grade side by side; the log has them one after
another.)

Every figure equals run s19's, because the layouts are the same.
