s19: whole sign-off of release 2.0's three levels
=================================================

Whole runs of the sign-off command on the layouts of run r15: the base
(``signoff/saimaa_demod.toml``), the flight stepping and the 1 GHz grade,
one after another at ``-j 10``, each with ``--record``, on the flow of
commit 8044a7d with the views rebuilt by ``make views update-views``. They
took 27, 27 and 28 minutes. Seeded DRC probes and draws of run r16 ran beside
them on up to seven cores.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - base
     - SIGNOFF PASS
     - 29 passed; frozen, antenna, levels, faults and record not applicable
       (record written)
   * - flight stepping
     - SIGNOFF PASS
     - 30 passed, frozen among them: 23 cells added, none moved, resized or
       removed (0.046%)
   * - 1 GHz grade
     - SIGNOFF PASS
     - 29 passed

``make checks`` passed on each level with its own constraints, the grade's
pins against the base's abstract. The project has no pending list.

Figures against release 1.2.1
-----------------------------

Release 1.2.1's figures are those of its release run s17.

.. list-table::
   :header-rows: 1

   * - figure
     - base 2.0 (1.2.1)
     - flight 2.0 (1.2.1)
     - grade 2.0 (1.2.1)
   * - setup WNS at SS
     - +36.5 ps (+32.9)
     - +36.5 ps (+32.9)
     - +29.8 ps (+40.5)
   * - hold, worst corner
     - +8.8 ps (+8.7)
     - +4.2 ps (+4.0)
     - +8.8 ps (+8.8)
   * - worst data transition at SS
     - 118.7 ps (118.6)
     - 109.8 ps (107.4)
     - 124.1 ps (113.0)
   * - workload power
     - 37.6 mW (61.8)
     - 37.6 mW (61.8)
     - 38.5 mW (66.4)
   * - IR drop VDD / VSS
     - 1.16 / 1.18% (1.44 / 1.46)
     - 1.16 / 1.18% (1.44 / 1.46)
     - 1.19 / 1.21% (1.58 / 1.60)
   * - placed cells
     - 49,580 (49,333)
     - 49,603 (49,376)
     - 49,493 (49,572)
   * - cell area
     - 7,601.6 um2 (7,503.6)
     - 7,603.4 um2
     - 7,549.1 um2
   * - SLVT share
     - 5.10% (7.80)
     - 5.10% (7.79)
     - 8.30% (8.52)
   * - hold buffers, area share
     - 4.53% (5.04)
     - 4.53% (5.06)
     - 4.27% (5.04)
   * - insertion delay, worst sink
     - 324.4 ps (325.6)
     - 324.4 ps (325.6)
     - 289.8 ps (328.0)
   * - clock transition at SS
     - 65.3 ps (67.5)
     - 65.3 ps (67.5)
     - 66.8 ps (63.3)
   * - flight ECO cells
     - \-
     - 23 added (43)
     - \-
   * - smallest port margin of the views
     - 30.9 ps (33.8)
     - 32.1 ps (28.8)
     - 28.0 ps (22.4)

Every figure meets its limit. The base and flight setup rose by 3.6 ps and
the grade's fell by 10.7 ps; both are the spread of a new placement from a
changed netlist (36,873 synthesized cells against 36,850) and of a tree that
clocks the SRAMs 11 to 72 ps earlier than in release 1.2.1. The worst
setup path of each is an arithmetic class, as before (run r15's path
classes). The power goals, 45.0 and 48.0 mW, hold with 7.4 and 9.5 mW to
spare.

Power split
-----------

By ``runs/power_split.py`` on each run's output folder:

.. list-table::
   :header-rows: 1

   * - part
     - base (flight alike)
     - grade
     - base of 1.2.1 (s17)
   * - SRAM clock-pin internal power
     - 9.89 mW
     - 10.18 mW
     - 33.9 mW
   * - SRAM leakage and pin switching
     - 1.84 mW
     - 1.84 mW
     - 1.8 mW
   * - per-macro figures added by the analysis
     - 15.60 mW
     - 15.60 mW
     - 15.6 mW
   * - logic, clock tree and leakage
     - 10.29 mW
     - 10.91 mW
     - 10.5 mW
   * - workload power
     - 37.61 mW
     - 38.53 mW
     - 61.8 mW

Each SRAM class's clock duty is read from the workload's activity, as the
toggle rate of its gates' outputs over that of their clock inputs:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - plan, at the sustained rate
     - base
     - grade
   * - 4 corner turn
     - about 100%
     - 76.2%
     - 70.5%
   * - 8 deinterleaver banks
     - about 10%
     - 6.8%
     - 6.3%
   * - 2 survivor
     - about 37%
     - 24.6%
     - 22.8%

The plan derives the duties at the sustained rate of one frame every 341
cycles. The workload completes 64 frames in 31,920 cycles, 499 a frame, so
the decoder side is busy 341 / 499 = 68% of the run, and the banks and
survivors come out at 0.68 of the plan's figures (6.8% and 25% against 10%
and 37%). The corner turn follows the front end instead, which the workload
keeps busier than the decoder: the ingress takes a word in 87% of the run's
``fe_clk`` cycles (24,688 of about 28,400), and the corner turn, which idles
through each hop's header and flush, is clocked in 76% of the core cycles.
At 1 GHz the same workload
takes 34,536 cycles, because ``fe_clk`` stays at 1.25 ns, and every duty
falls by about the ratio of the cycle counts. The clock-pin power (9.9 mW)
is therefore under the plan's 13.4 mW, and the workload power (37.6 mW)
under its 41.5 mW.

Hold at the SRAM inputs
-----------------------

Sign-off's worst hold ends are now scan paths between flops (base +8.8 ps
at FF, flight +4.2 ps with its 10 ps of uncertainty), no longer an SRAM
input as in release 1.2.1 (+2.3 ps at a survivor data input on the flight
stepping). By the flow's extraction the worst SRAM-input hold end is +16.1
ps on the base and +14.3 ps on the grade (run r15).

Not run here: the project's own checks were run by ``make checks`` by hand
on the same layouts, not by ``make signoff``; the release run s20 runs both.
