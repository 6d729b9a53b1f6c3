s21: whole sign-off of the compact and its flight stepping
==========================================================

Whole runs of the sign-off command on floorplan C of run r17 with the pins
held by the compact's pin plan: the compact
(``signoff/saimaa_demod_compact.toml``) and then its flight stepping
(``signoff/saimaa_demod_compact_flight.toml``), at ``-j 10``, each with
``--record``, on the flow of commit 42e7fa6. They took 23.6 and 23.8
minutes. Window probes for the compact's DRC seeds (run r18) ran beside them
on one core.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - compact
     - SIGNOFF PASS
     - 29 passed; frozen, antenna, levels, faults and record not applicable
       (record written)
   * - compact flight stepping
     - SIGNOFF PASS
     - 30 passed, frozen among them: 18 cells added, none moved, resized or
       removed (0.037%); antenna, levels, faults and record not applicable

``make GRADE=compact checks`` passed on both levels with the compact's
settings and constraints (the compact flight stepping's run was on the views
check as changed in commit 898f585, which reads the die from the level's
settings):

.. code-block:: text

   compact                      compact flight stepping
   PASS floorplan 59.9          PASS floorplan 59.9
   PASS insertion_delay 322.5   PASS insertion_delay 322.5
   PASS clock_transition 66.4   PASS clock_transition 66.4
   PASS vt_share 5.89           PASS vt_share 5.89
   PASS hold_buffers 4.17       PASS hold_buffers 4.19
   PASS scan_shift 16/16        PASS scan_shift 16/16
   PASS views 25.1              PASS views 20.1

Figures against the base
------------------------

The base's figures are those of release 2.0's release run s20.

.. list-table::
   :header-rows: 1

   * - figure
     - compact
     - compact flight
     - base (s20)
   * - die
     - 171.234 x 138.240 um, 23,671 um2 (goal 23,700)
     - same
     - 27,647 um2
   * - setup WNS at SS
     - +21.4 ps
     - +21.4 ps
     - +36.5 ps
   * - hold, worst corner (uncertainty)
     - +8.9 ps (5 ps)
     - +4.1 ps (10 ps)
     - +8.8 ps (5 ps)
   * - worst data transition (limit)
     - 109.4 ps (160)
     - 106.5 ps (120)
     - 118.7 ps (160)
   * - workload power (goal 45.0 mW)
     - 37.56 mW
     - 37.56 mW
     - 37.61 mW
   * - IR drop, VDD / VSS (plan 1.4 to 1.5%, limit 2%)
     - 1.29% / 1.31%
     - 1.29% / 1.31%
     - 1.16% / 1.18%
   * - standard-cell area, wire
     - 7,482.6 um2, 284,209 um
     - 7,483.9 um2, 284,229 um
     - 7,601.6 um2
   * - DRC, default draw
     - pass, 51 of 252 windows
     - pass, 51 of 252 windows
     - pass, 57 windows

The worst setup end is the tone energy sums into the rank sorter, as in the
base; the worst IR drop lies at the corner-turn column (``u_ram_b0``), where
the review expected it, and comes out under the plan's 1.4 to 1.5% because
the grid keeps the base's pitch over a smaller block with the same power.

Power split (``runs/power_split.py`` on the compact's run): SRAM clock pins
9.89 mW, other SRAM power 17.43 mW, logic, clock tree and leakage 10.24 mW;
clock duties corner turn 76.2%, banks 6.8%, survivors 24.6%, as the base's,
since the workload and RTL are the same.
