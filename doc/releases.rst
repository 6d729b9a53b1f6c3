Releases
========

Every release of Saimaa-DEMOD is a commit, signed off by its release run, and
is named here by that commit; a checkout of the repository carries no tags.
The records of that run and of the runs that led to it are kept in ``runs/``.
The newest release comes first.

Release 3.0
-----------

Commit a92f37b; its RTL is release 2.0's, commit f99777e.

Release 3.0 adds the compact outline of the 2.0 RTL, two levels more (the
compact and its flight stepping) built from the base's synthesized netlist in
a die of 23,671 um2, 14.4% under the base's (plan, Compact outline). The
base, the flight stepping and the 1 GHz grade are release 2.0's layouts,
rebuilt byte for byte. Its targets, what it closed and what stays open are in
the README, and its runs are r17 (floorplans), s21 (the compact's whole
sign-off, recorded), r18 (DRC coverage) and the release run s22
(``runs/s22_release.rst``): ``make signoff RELEASE=1`` from a clean checkout
of a92f37b, 145.7 minutes, SIGNOFF PASS with the release bars on all five
levels (base 30 checks, flight 31, grade 30, compact 30, compact flight 31),
the own checks passing on each. CI passed from a clean clone of 143d364 with
16 items.

Release 2.0
-----------

Commit 4aa107c; its RTL is commit f99777e.

Release 2.0 gates each SRAM's clock with its chip enable and carries the
header check in the RTL; its figures are in run s20
(``runs/s20_release.rst``), its release run. The two header check revisions of releases 1.2 and 1.2.1
have no 2.0 counterpart, because they were metal changes of release 1.2's
base layers.

Release 1.2.1
-------------

Commit b120c00.

Release 1.2.1 closes the one target that release 1.2 left open, the flight
stepping's header check revision. Its slew is repaired in the revisions' ECO
script with free spares alone (Header check revision at commit b120c00, and
run r14). The base, the flight stepping and the 1 GHz grade are release 1.2's
layouts, unchanged.

Release run s17 (``runs/s17_release.rst``) rebuilt all five levels and their
hand-off views from RTL in a clean checkout, and every layout came out equal
byte for byte to the build it was recorded from. The sign-off command gave
SIGNOFF PASS with its release bars on each level, with the lock, the rebuilt
views and the record compared and nothing pending:

.. list-table::
   :header-rows: 1

   * - level
     - checks
   * - base
     - 30
   * - flight stepping
     - 31
   * - 1 GHz grade
     - 30
   * - base header revision
     - 31
   * - flight header revision
     - 31

The project's own checks passed on all five with their own constraints, and
the four-state check passed. The make target exited 0 after 163 minutes. CI
passed from a clean clone of b120c00 with 13 items and none failed, in 14.0
minutes, the revision's model tests and patched bench among them.

Figures
~~~~~~~

The main figures below are from run s17 on commit b120c00. The limit is the
base's and the flight stepping's where two are given. The grade and the base
revision take the base's limits, and the flight revision the flight
stepping's. Paths into the SRAMs use their typical-only timing views, so
those slacks and the power are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - base
     - flight
     - 1 GHz grade
     - base revision
     - flight revision
   * - ``core_clk`` period at SS (ns)
     - 1.111, grade 1.000
     - 1.111
     - 1.111
     - 1.000
     - 1.111
     - 1.111
   * - setup WNS at SS (ps)
     - >= 0
     - +32.9
     - +32.9
     - +40.5
     - +32.9
     - +32.9
   * - hold at SS, TT and FF (ps)
     - >= 0
     - +8.7
     - +4.0
     - +8.8
     - +8.7
     - +4.0
   * - worst transition, data nets (ps)
     - 160 / 120
     - 118.6
     - 107.4
     - 113.0
     - 118.6
     - 107.4
   * - max transition, clock nets at SS (ps)
     - 80
     - 67.5
     - 67.5
     - 63.3
     - 67.5
     - 67.5
   * - ``core_clk`` insertion delay (ps)
     - <= 350
     - 325.6
     - 325.6
     - 328.0
     - 325.6
     - 325.6
   * - SLVT share of cells
     - <= 28%
     - 7.80%
     - 7.79%
     - 8.52%
     - 7.80%
     - 7.79%
   * - hold buffers, share of cell area
     - <= 10%
     - 5.04%
     - 5.06%
     - 5.04%
     - 5.04%
     - 5.06%
   * - static IR drop, VDD / VSS
     - <= 2%
     - 1.44% / 1.46%
     - 1.44% / 1.46%
     - 1.58% / 1.60%
     - 1.44% / 1.46%
     - 1.44% / 1.46%
   * - workload power (mW)
     - \-
     - 61.8
     - 61.8
     - 66.4
     - 61.8
     - 61.8
   * - frame latency (cycles)
     - <= 270
     - 264
     - same RTL
     - 264
     - 264
     - same RTL
   * - cells added or resized by the ECO
     - flight <= 3%, revisions 0
     - \-
     - 43 added (0.09%)
     - \-
     - 0, 42 spares used
     - 0, 47 spares used
   * - placed cells, of them spare
     - \-
     - 49,333, 506
     - 49,376, 506
     - 49,572, 506
     - 49,333, 506
     - 49,376, 506
   * - die area (um2)
     - <= 27,648
     - 27,647
     - 27,647
     - 27,647
     - 27,647
     - 27,647
   * - DRC and LVS
     - stock classes only
     - pass
     - pass
     - pass
     - pass
     - pass
   * - smallest hand-off view margin (ps)
     - >= 0
     - 33.8
     - 28.8
     - 22.4
     - 33.8
     - 28.8

The throughput is 4.0 cycles a symbol on the base, the grade and the base
revision, against a limit of 4. The DRC coverage of the base, the flight
stepping and the grade comes from the draws of runs r13, s16 and s18 and is
given under Closed.

Closed
~~~~~~

- Spare cells in every build, as derived in Saimaa-DEMOD plan, Spare cells.
  Each of the 44 tiles that hold rows has a group of ten gates, a tie cell
  and, in every second tile, a scan flop. None is placed in a halo or pin
  channel or is SLVT, and every input is tied and every output left open. The
  floorplan check holds this in CI and on every routed layout. Run r11
  compares the three layouts with release 1.1's.
- Both header check revisions. The check is synthesized from the spares'
  gates, mapped onto spares near the FIFO's output registers, repaired for
  slew with further free spares (42 used on the base, 47 on the flight
  stepping) and wired on M2 to M4 with every other net held. Equivalence is
  proved against the synthesized patched RTL. No cell is added, moved,
  resized or removed, and nothing changes from M5 up. Every pin of the flight
  revision's change is below the flight stepping's own worst pin of 107.4 ps
  (runs s16 and s17). Their views are committed under ``views/header_eco/``
  and ``views/flight_header_eco/`` and equal the rebuilt ones.
- The revision's function. The patched bench's new cases for design review
  R14 and R15 pass on the revised RTL and netlists, and ``header_inside``
  fails on the unrevised RTL and on the unrevised base and flight netlists
  (run r10). Coverage and mutants of the revision pass their bars.
- DRC coverage (runs r13, s16 and s18). Twelve draws, the release run's and
  eleven seeded ones, put 90.03% of the base's signal wire in checked
  windows, 90.04% of the flight stepping's and 90.53% of the grade's. Four
  seeded draws checked every window that holds a changed wire of each
  revision. Every draw passed with no marker outside the stock classes.
- Design review items R14 to R18 are in the review table, each with its test
  or run.

Open
~~~~

- Paths into the SRAMs, the worst hold ends and the power and IR figures are
  estimates, because the kit's only SRAM views are typical-only.
- DRC leaves about a tenth of each layout's signal wire unchecked (9.97% of
  the base's, 9.96% of the flight stepping's, 9.47% of the grade's) in about
  80 windows, mostly the die margin and the strips over the bank rows. The
  revisions have their release draw and the four seeded draws over their
  changed wires, which cover 71.08% of their wire.
- The four spare groups next to the ingress FIFO have 4 of their 40 gates
  free after the flight revision (run r14). A later metal-only change near
  the FIFO would have to reach farther for its spares.
- One mutant survives within the bars, the clock-gate enable of the egress's
  dropped-word counter. It only affects power, so no port shows it.
- The bench has more runs than the twelve plusargs entries that sign-off
  allows, so several are chained in one entry. Its other weaknesses, the
  header check revision's among them, are listed in Saimaa-DEMOD
  verification, What is not checked.
- The port margins of ``checks/views.py`` are estimates, because it takes
  the mean register arrival as the midpoint of the timing models' early and
  late tree paths. Sign-off times the ports exactly.
- The 1 GHz grade has spares but no header check revision and no flight ECO.

Header check revisions after release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two header check revisions are metal-only changes of release 1.2's base
layers, signed off as the levels ``saimaa_demod_header_eco`` and
``saimaa_demod_flight_header_eco``. Release 2.0 carries the header check in
the RTL and gates the SRAM clocks, so the revisions are no longer on the main
line from 2.0 on. They rebuild from commit b120c00, with their scripts, patches
and views, by ``make signoff RELEASE=1``.

Release 1.2
-----------

Commit 39e871b.

Release 1.2 put 506 spare cells into the base layers of the base, the flight
stepping and the 1 GHz grade. It also added the header check to both 900 MHz
steppings as a metal-only revision.

Release run s15 gave SIGNOFF PASS with the release bars on the base, the
flight stepping, the grade and the base revision. CI passed from clean clones
of 39e871b (14.3 minutes) and of c206722 (12.2 minutes).

The flight revision stayed open. It failed electrical with 15 pins over its
120 ps limit at SS, the worst at 132.4 ps, after three mappings and a trial
with stronger spares (run r12, ``runs/r12_header_eco.rst``), and stood in a
pending row. Release 1.2.1 closed it.

Release 1.1
-----------

Commit 9c7cb88.

Release 1.1 adds the 1 GHz grade to the two steppings of release 1.0, which
stand unchanged for the 900 MHz design.

Release run s12 rebuilt all three and their hand-off views from RTL in a
clean checkout and gave SIGNOFF PASS with the release bars on each, with 30
checks for the base, 31 for the flight stepping and 30 for the grade. The
lock (limits, bench and cases), the rebuilt views and the record were
compared and nothing was pending. The base and flight figures equal release
1.0's, and the three layouts rebuilt byte for byte. The project's own checks
passed on all three with their own constraints, and the four-state check
passed. CI passed from a clean clone of commit 1cce9b5, which records this
release, with 12 items and none failed, in 11.5 minutes. The grade's global
placement, equivalence proof and early sign-off were among them.

Closed
~~~~~~

- The 1 GHz grade meets every target of the base at 1.000 ns on layout r09,
  with timing at SS, TT and FF in both modes, in the base's outline, pins
  and supply pins, from the frozen RTL. Synthesis and repair at its own
  period closed every path class with the base's settings. No Vt, sizing,
  placement, clock-tree or RTL change was needed
  (``runs/r09_fast_grade.rst``). Saimaa-DEMOD plan, 1 GHz grade, gives the
  worst path of each class and what limits the speed next, the one-cycle
  arithmetic within 16 ps of one another and then the ACS loop.
- The grade's hand-off views are committed under ``views/fast/`` and equal
  the rebuilt ones. Its abstract's pins equal the base's, and Integration
  notes, 1 GHz grade, gives its insertion delay and worst interface arcs.
- Both steppings of release 1.0 meet every target, on layout r08 and its
  flight ECO (19 cells added).
- The outline fixed at RTL freeze is held by the locked limits and met by all
  three, at 27,647 of 27,648 um2.
- The workload power is split into the SRAMs' part and the logic's for both
  clocks (Integration notes, Power). Most of it is the SRAMs' clock-pin
  power, which the kit's Liberty charges every cycle.

A flight ECO of the grade is not in this release, because the grade is a
ground-demonstrator derivative.

Open
~~~~

- Paths into the SRAMs, the worst hold ends and the power and IR figures are
  estimates, because the kit's only SRAM views are typical-only. The worst
  hold end of each design is a survivor SRAM data input, at +7.4 ps (base),
  +2.3 ps (flight) and +8.0 ps (grade).
- DRC runs on the 57 of 285 windows of 10 um that the sign-off command
  samples, and the rest of the die is not checked by its deck. Other windows
  can be drawn with ``--seed``.
- One mutant survives within the bars, the clock-gate enable of the egress's
  dropped-word counter. It only affects power, so no port shows it.
- The bench has more runs than the twelve plusargs entries that sign-off
  allows, so several are chained in one entry. Its other weaknesses are
  listed in Saimaa-DEMOD verification, What is not checked. Among them are
  the indirect evidence of a read overwritten in flight and the depths of the
  ready queue that are reached only where a case builds them.
- The port margins of ``checks/views.py`` are estimates, for the same reason
  as in release 1.2.1.

Release 1.0
-----------

Commit 3049eaf.

Release 1.0 built and signed off both 900 MHz steppings, the base on layout
r08 and the flight stepping as its flight ECO with 19 cells added. Release
run s10 signed them off, and CI passed from a clean clone of 3049eaf in 8.4
minutes. Its open items are not recorded apart from those that still stood
at release 1.1, which are listed there.

The RTL was first frozen at commit 206e9f7 and up to release 1.2.1 changed
once, at commit d0233c6 (design review R12 and R13). The outline has stayed
fixed since commit dbdb6c0 (Saimaa-DEMOD plan, Floorplan).
