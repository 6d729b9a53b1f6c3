Flight stepping ECO
===================

Saimaa-DEMOD is delivered in two steppings from one RTL. The ground-demonstrator
stepping is the layout that the flow builds. The flight stepping is that signed-off
layout with a small ECO on top, made for two tighter targets from the radiation and
aging review:

.. list-table::
   :header-rows: 1

   * - target
     - ground demonstrator
     - flight
   * - hold uncertainty at SS and FF
     - 5 ps
     - 10 ps
   * - max transition on data nets
     - 160 ps
     - 120 ps

Every other target is the same in both steppings: setup WNS >= 0 at SS with 5% OCV
and 30 ps setup uncertainty, 80 ps on clock nets, core_clk insertion delay <= 350
ps, SLVT <= 28% of cells, hold buffers <= 10% of cell area, IR drop, DRC and LVS.
The flight stepping must also keep the clock tree, the macros and the flops where
they are, change at most 3% of the cells, and stay equivalent to the frozen RTL.

Constraints
-----------

``constraints/flight.sdc`` reads the ground stepping's file for the mode and then
sets the two flight values. At sign-off the mode names ``constraints/func.sdc`` or
``constraints/shift.sdc`` in the variable ``flight_base_sdc``. Without it the file
reads ``constraints/flow.sdc``, whose ``scan_en`` is free, so that the ECO repairs
shift and functional hold paths together, as the flow does. The 80 ps limit on
clock paths is the base file's own and stays.

The locked sign-off limits hold every configuration to 5 ps of hold uncertainty
and 160 ps of slew, and they cannot be tightened by a later entry. The flight
values therefore live only in the SDC. The slack check times hold with the SDC's
uncertainty, and the electrical check holds slew to the SDC's limit. Note that the
sign-off configuration cannot tell a flight SDC from a base one, so its modes must
name ``constraints/flight.sdc``.

How the ECO works
-----------------

``eco/flight.tcl`` runs in the layout tool on the base's ``5_final.odb``:

- The database is opened at SS and FF with the flight constraints and the base's
  extracted SPEF, with propagated clocks and the port budgets at the mean clock
  arrival.
- Fill is removed. Every remaining instance is then locked in place, and
  registers, clock gates, clock buffers and macros are also marked dont-touch, so
  that the tree and its sinks keep their masters.
- Global routing starts an incremental session. ``repair_design`` repairs data
  slew with a 10% margin (108 ps). ``repair_timing -hold`` then repairs hold at
  both corners with a 5 ps margin over the 10 ps uncertainty. Input ports get
  15 ps more during the repair, as in the flow.
- New and resized cells are legalized while the base cells stay locked. The base
  cells take back their own status afterwards.
- Global routing closes the session, and the detailed router routes the changed
  nets and keeps the other wires. Antennas are checked, fill is laid again and
  the supplies are connected.
- The script extracts the layout, reports timing, and counts the cells added,
  resized and removed against the base. It stops with an error before it writes
  anything if the budget is exceeded. Otherwise it writes ``5_final.odb``,
  ``.def``, ``.v``, ``.pg.v`` and ``.spef`` into ``build/saimaa_demod_flight/``.

The hold repair only pads the ends that miss the margin. By default the layout
tool also pads ends that already meet it once one end misses, which took 1,157
buffers on this base for 9 ends that missed. The option that turns this off is
kept with the tool's other settings in ``tools/``.

Margins
~~~~~~~

The layout tool and sign-off extract the same routes differently. On the path from
``u_viterbi.u_acs_array.g_state[24].u_acs.decision`` to
``u_viterbi.u_surv0.u_macro/wd_in[24]`` the layout tool reads 8.0 ps of FF hold
slack with 10 ps of uncertainty, and sign-off reads 3.9 ps. The data arrives
3.3 ps earlier at sign-off and the SRAM clock 0.8 ps later. A 5 ps hold margin
covers that gap. The 10% slew margin leaves 12 ps between the worst data pin
(108 ps) and the 120 ps limit.

Budget
~~~~~~

The base r08 has 49,100 placed cells, without macros, taps, fill and decap. The
ECO may add or resize 3% of them, which is 1,473 cells. Cells that the ECO removes
are counted and printed but do not use the budget. Sign-off checks the same share
as the goal ``flight_changed_cells_pct``, from its own ``cells_added``,
``cells_resized`` and ``placed_cells``.

Results
-------

The figures below are from the ECO on the base layout r08. The flight column is
the whole sign-off run s09 of the flight stepping and the project's own checks
on its final DEF. The base column is the base's whole sign-off run s07 and its
own checks. The release run s10 rebuilt both steppings from a clean checkout
and repeated every figure.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ground demonstrator
     - flight
   * - hold slack, worst corner
     - >= 0
     - +7.4 ps with 5 ps uncertainty
     - +2.3 ps with 10 ps uncertainty
   * - max data transition, SS
     - 160 / 120 ps
     - 115.6 ps
     - 108.5 ps
   * - setup WNS, SS
     - >= 0
     - +44.7 ps
     - +44.7 ps
   * - cells added / resized
     - 3% (1,473)
     - \-
     - 19 / 0 (0.04%)
   * - cells moved or removed
     - 0
     - \-
     - 0 / 0
   * - hold-buffer share of cell area
     - 10%
     - 5.01%
     - 5.02%
   * - SLVT share of cells
     - 28%
     - 6.42%
     - 6.42%
   * - core_clk insertion delay
     - 350 ps
     - 333.7 ps
     - 333.7 ps
   * - clock transition at SS
     - 80 ps
     - 66.0 ps
     - 66.0 ps
   * - IR drop, VDD / VSS
     - 2%
     - 1.44% / 1.46%
     - 1.44% / 1.46%
   * - scan shift through 16 chains
     - all
     - 16 of 16
     - 16 of 16

The worst flight hold end is a data input of the survivor SRAM
(``u_viterbi.u_surv1.u_macro/wd_in[25]`` at FF), which rests on the SRAM's
typical-only view. The ECO's own report read 5.2 ps there, and sign-off reads
2.3 ps.

Earlier versions of the ECO ran on r06 (17 cells added, +3.9 ps of FF hold)
and on r07 (26 cells added, +4.6 ps of FF hold, 109.5 ps of data transition,
whole sign-off run s06).

On the base of release 2.0 (layout r15, with the SRAM clocks gated) the same
script added 23 cells (0.046% of 49,580) and resized, moved or removed none.
Sign-off run s19 reads flight hold at +4.2 ps with 10 ps of uncertainty, its
worst end a scan path between flops, and the worst data transition at
109.8 ps against 120 ps. The SRAM inputs no longer hold the worst hold end,
because the SRAMs are now clocked earlier (run r15).

The base already met both flight targets, because its flow repairs data slew
to 120 ps and hold to 10 ps over the base uncertainty (plan, Size and
margins). The ECO adds the margins above, which is why it stays small.

Running
-------

``make flight`` runs the ECO on the base's routed database and ``make
flight-gds`` streams its GDS. Both are redone only when the content of their
inputs changes. ``make flight-signoff`` runs sign-off on the flight stepping alone.
``make signoff`` builds both steppings and runs sign-off on both, and fails if
either fails.

What was run
------------

- The ECO on r08 and the whole sign-off run s09 of the flight stepping on its
  layout: SIGNOFF PASS, 30 checks, including frozen, equiv, rtl, gatesim,
  slack, electrical, ir, drc, lvs, goals and record. Run s08 before it had
  passed every check but record, which failed on a stale pending row.
- The project's own finished-layout checks on the flight layout (``make checks
  CHECK_BUILD=build/saimaa_demod_flight``): all pass.
- The release run s10 (``make signoff RELEASE=1`` from a clean checkout of
  commit 3049eaf): the ECO rebuilt with the same 19 cells, SIGNOFF PASS with
  the release bars (31 checks, rebuilt and record among them), and the own
  checks pass, the views check among them.
- The figures on paths into the SRAMs rest on their typical-only views and are
  estimates.
