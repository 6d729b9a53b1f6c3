r15: SRAM clock gates on the register tree
==========================================

The first layouts of the release 2.0 RTL (commit f99777e: the header check in
the RTL and a clock gate in front of each SRAM's clock pin). The question was
whether the 14 gates fit the tree that release 1.2.1 built for ungated SRAM
clock pins: every macro at or under its release 1.2.1 arrival (325.6 ps at
most), every clock pin within 80 ps of transition, and hold at the SRAM inputs
kept. Each attempt below is a full run of ``make gds`` on the base (about two
minutes on 8 threads), read with the project's insertion-delay and
clock-transition checks and ``make path-classes``. The RTL was frozen as 2.0
once the last one had shown that the gates fit.

Attempts
--------

1. The plan's first form. Each gate took the place of release 1.2.1's feed
   buffer, beside the leaf buffer of the nearest ungated flop on the gate's
   input net, with the pin buffer kept. Repair then buffered the gate's output
   net on banks 2 and 6 (a BUFx3 in RVT, 40 ps), because at placement the
   estimate read the ICGx4's output slew over the repair target. Bank 6 came to
   356.9 ps, over the 350 ps limit.
2. The gate's output net marked as a clock net, which repair leaves alone.
   Bank 6 came to 327.4 ps, 1.8 ps over its release 1.2.1 arrival, because its
   feed net is a level deeper in the tree than most (235 ps at the gate
   against 202 to 215).
3. Of the flops within 20 um of the nearest, the one whose leaf is clocked
   earliest. Six gates then shared one tree net, and at 2.06 fF an ICGx4 clock
   pin loads it four times as much as the BUFx4 it replaces: seven clock pins
   over 80 ps, the worst 89.3 ps.
4. Two gates a tree net at most. Three SRAMs found no leaf left within reach
   and hung on the root, whose transition rose to 138.6 ps and every sink's
   arrival by 50 ps; with the nearest free leaf taken instead, the survivors'
   leaf lay far away and their pin buffer input reached 86.6 ps.
5. Taps instead of leaves: any clock pin of the register tree (a flop's or a
   register group gate's), so that the banks at the die's edge find one
   within reach. The earliest estimated arrival then drew gates up to 106 um
   from their macros, which the floorplan check fails at 90 um. Within 25 um
   of the nearest tap the SRAMs came to 223 to 280 ps.
6. The base's pins had moved. The pin placer places them from the netlist,
   and the 2.0 netlist moved most of the west and east pins, so the abstract
   no longer matched release 1.2.1's or the grade's. The floorplan now places
   every build's pins from ``flow/pins.lef``, the pin plan taken from release
   1.2.1's base abstract by ``flow/pin_plan.py``. With the clock pin back at
   its old place the tree changed, and the earliest-tap rule put the corner
   turn at 200 ps and the survivors, whose near nets the banks had taken, at
   347 ps.
7. The rule of the release. Within 25 um of the nearest free tap, the tap
   whose estimated SRAM arrival (arrival at the tap, 75 ps for gate and pin
   buffer, 0.3 ps a um of wire) comes nearest the flops' mean arrival, with
   0.2 ps a um of distance added; four gates a tree net at most; the SRAM that
   would lose most on its second-best net chooses first (``flow/cts.tcl``,
   settings under CLOCK TREE). Attempts 1 to 4 were working edits of the
   tree script; the rule of attempts 5 and 6 is commit 60fda67, and that of
   attempt 7 with the pin plan is commit 8044a7d.

Result
------

Read on the routed layouts with the flow's extraction at SS (the grade at its
own 1.000 ns constraints); hold at FF. The flight stepping shares the base's
tree.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.111 ns
     - 1 GHz grade, 1.000 ns
     - limit
   * - SRAM arrivals
     - 248.0 to 270.9 ps
     - 237.0 to 272.1 ps
     - each at most its release 1.2.1 arrival
   * - worst insertion delay, any sink
     - 324.4 ps (a gated leaf)
     - 289.8 ps (a register)
     - 350 ps
   * - worst clock transition
     - 65.3 ps
     - 66.8 ps
     - 80 ps
   * - farthest gate from its SRAM's clock pin
     - 62.2 um
     - 64.4 um
     - 90 um
   * - SRAM-input hold at FF
     - +16.1 ps (survivor 1 write data)
     - +14.3 ps (corner-turn write data)
     - 0
   * - setup of "SRAM enable into gate"
     - +272.4 ps
     - +265.1 ps
     - 5% of the period, 55.6 and 50 ps
   * - hold of "SRAM enable into gate" at FF
     - +116.5 ps
     - +109.2 ps
     - 0
   * - flow's final WNS / hold
     - +20.4 / +9.4 ps
     - +20.9 / +9.0 ps
     - 0

Every SRAM now arrives earlier than in release 1.2.1, at both periods
(arrivals with the derates of ``constraints/clocks.sdc``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.2.1 base
     - 2.0 base
     - 1.2.1 grade
     - 2.0 grade
   * - ``u_corner_turn.u_ram_a0``
     - 281.1
     - 249.4
     - 286.4
     - 237.0
   * - ``u_corner_turn.u_ram_a1``
     - 276.8
     - 248.0
     - 284.3
     - 238.6
   * - ``u_corner_turn.u_ram_b0``
     - 276.0
     - 254.3
     - 282.6
     - 260.3
   * - ``u_corner_turn.u_ram_b1``
     - 296.5
     - 254.8
     - 282.0
     - 260.5
   * - ``u_deinterleaver.u_bank0``
     - 292.4
     - 269.0
     - 302.0
     - 248.5
   * - ``u_deinterleaver.u_bank1``
     - 291.8
     - 265.6
     - 305.0
     - 250.4
   * - ``u_deinterleaver.u_bank2``
     - 325.6
     - 270.2
     - 326.7
     - 254.0
   * - ``u_deinterleaver.u_bank3``
     - 325.2
     - 270.9
     - 325.5
     - 254.0
   * - ``u_deinterleaver.u_bank4``
     - 304.5
     - 262.0
     - 325.1
     - 261.0
   * - ``u_deinterleaver.u_bank5``
     - 303.9
     - 262.8
     - 326.6
     - 257.9
   * - ``u_deinterleaver.u_bank6``
     - 325.5
     - 266.7
     - 328.0
     - 258.9
   * - ``u_deinterleaver.u_bank7``
     - 324.3
     - 261.6
     - 327.9
     - 257.5
   * - ``u_viterbi.u_surv0``
     - 284.0
     - 267.2
     - 311.7
     - 272.1
   * - ``u_viterbi.u_surv1``
     - 281.3
     - 268.5
     - 311.0
     - 270.5

The enable class has far more room than the 5% of the plan, so no enable is
registered earlier. The flight ECO on the new base added 23 cells (0.05% of
49,580, against 3%), and the flow reads its hold at +5.1 ps with the flight
stepping's 10 ps of uncertainty. Every layout routed with no DRC marker and
no antenna violation. ``make checks`` passes on all three levels: floorplan
(with the new SRAM gate rule), insertion delay, clock transition, Vt share,
hold buffers, scan shift (16 of 16 chains) and views.

Function of the RTL
-------------------

On the 2.0 RTL the sign-off command's function checks (run
``--only lock,design,bench,coverage,mutants``) passed: 16 bench runs, coverage
3 of 3, mutants 2 of 2. The one survivor is the power-only egress mutant
listed since release 1.0 (``rtl/egress.v:166``). One mutant on an SRAM gate
was drawn: its test enable stuck at 0 on bank 2, set aside by the command's
rule as scan mode only. No mutant of an SRAM gate's enable was drawn. The
placed netlist with its scan chains was proved equal to the RTL (``make
equiv``, exit 0), the four-state check passed (940 samples, none unknown),
and ``checks/capture_assertions.sh`` caught 4 of 4 captures moved one cycle
later.

Not run here: the whole sign-off, which is run s19.
