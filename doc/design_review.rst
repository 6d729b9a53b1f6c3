Design review
=============

The plan was reviewed before design work by reviewers who had not written it
and who had only the requirements and the plan. Each row is a fault that they
showed with a concrete case, the fix that went into the plan, and the test or
run that covers it. R11 was found later, while the interface was written, and
was reviewed the same way. R12 and R13 come from a second reading of the plan
against the requirements after the RTL was written, and each was run on the
RTL of that time, where both failed. R14 to R18 come from the review of the
plan for release 1.2 (spare cells and the header check revision), R19 to
R22 from the review of the plan for release 2.0 (SRAM clock gating and the
header check in the RTL), R23 to R25 from the review of the plan for
release 3.0 (the compact outline), and R26 to R30 from the review of the plan
for release 4.0 (the wide deinterleaver macros). Three more cases from the reading for release 1.2
were already handled; they are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a 64-tap prototype a symbol spreads over 15 filter outputs, but
       the tone window took 8 from the symbol's start. A clean signal gave a
       symbol error rate of 0.335, and the last symbol of every hop never had
       a whole window.
     - high
     - 32-tap prototype (half a symbol of memory), windows offset by the
       group delay of one block, one zero block flushed at each hop end.
     - model check of a clean signal with every tone at every symbol position;
       bench runs ``workload`` and ``ties`` compare every decoded frame
   * - R2
     - Header and flush words share the FIFO read, so a saturated hop takes
       517 cycles for 128 symbols, and 800 MHz ingress gives one symbol per
       4.5 cycles at best. No run at the stated clocks could show 4.
     - medium
     - ``symbol_cycles`` is measured over the data words of each hop with
       ``fe_clk`` raised; header and flush cycles are reported beside it; the
       workload run checks that ``in_ready`` stays high through back-to-back
       hops.
     - bench runs ``saturated`` and ``workload``
   * - R3
     - For some primitive elements both reads of a step fall in one bank,
       which halves the decoder rate (latency 389 cycles). The review counted
       11 such elements; the model's check counts 17 of the 128, those with
       bits 7:5 clear.
     - medium
     - alpha = x^7 over 0x11D is part of the air interface; any other alpha
       must keep bits 7:5 nonzero.
     - model check over all 128 steps; assertion in the deinterleaver that
       the two banks read in a cycle differ
   * - R4
     - A one-way reset synchronizer into the ``fe_clk`` side: with ``fe_clk``
       stopped the write side never resets and 16 stale words are read; a
       one-cycle reset can fall between ``fe_clk`` edges; ``in_ready`` stayed
       high for 2 to 3 cycles after the core entered reset; the pointer's
       reset jump broke the Gray code.
     - high
     - Reset request to the ``fe_clk`` side and acknowledge back;
       ``in_ready`` drops first; the core holds the FIFO empty until the
       acknowledge has come and gone; minimum reset width and running
       ``fe_clk`` stated.
     - bench runs ``reset_mid``, ``reset_short``, ``fe_late``
   * - R5
     - With ``out_ready`` low the decoder stops but metrics keep coming, and
       a channel overwrote its queued frame n with n + 2 after 27 us (3.4 us
       with one sub-band); the mixed frame left with a valid channel number.
     - high
     - Overrun rule: a write into a queued or decoding frame drops it, counts
       it in a sticky counter, and the front end never waits; the interface
       states how long ``out_ready`` may stay low.
     - bench run ``overrun``
   * - R6
     - A hop that ends after 200 words leaves a partial block of 2 samples and
       2 metrics, and every later symbol mixes two symbols until reset.
     - high
     - 512 data words counted per hop; an early hop header cuts the hop and
       only its complete two-symbol blocks and metric words are kept; extra
       and headerless words are dropped and counted; corner turn, packer and
       NCO phase restart at every hop; the epoch realigns frame pointers.
     - bench run ``malformed``
   * - R7
     - A frequency word written at parse time reached samples of the previous
       hop of the same sub-band that were still in the pipeline.
     - medium
     - Writes go to pending words; a hop header takes its sub-band's pending
       words when it is parsed, and the mixer loads them when that hop's first
       block reaches it.
     - bench run ``config``
   * - R8
     - With ``scan_en`` held at 1 in the flow's SDC the timer passes no edge
       through the clock gates, so shift hold was never repaired; sign-off
       would need about 2,800 hold buffers.
     - medium
     - The flow's SDC leaves ``scan_en`` free; only the sign-off mode SDCs set
       it.
     - sign-off timing in mode ``shift``; scan shift simulation through every
       chain
   * - R9
     - The ACS loop budget of 1000 ps left out clock-to-Q, setup, the start
       mux and the 5% derate.
     - medium
     - Budget restated as 920 ps of logic and wire with LVT scan flops (880
       with RVT); adder, compare and Vt chosen from it.
     - placed timing of the ACS loop at SS, recorded in runs/
   * - R10
     - The 350 ps insertion cap holds only with LVT or SLVT clock cells, and
       SLVT flops and hold buffers would take 33 to 39% of cells.
     - medium
     - Flops, clock gates and clock buffers LVT, clock wires on M5/M6, SLVT
       only on chosen logic paths.
     - insertion delay and SLVT share after the tree, by the project's own
       scripts
   * - R11
     - A ready queue of 64 entries overflows: with ``out_ready`` low, every
       channel can hold both its halves as queued frames, 128 at the default
       size, before the overrun rule drops one.
     - medium
     - The queue holds two entries a channel (128 at eight bins a sub-band),
       one a half.
     - bench run ``overrun``
   * - R12
     - A hop cut short after it wrote one or two words of a channel, followed
       by a hop whose epoch puts the expected position exactly where the
       pointer stands, kept the frame whole. The frame then held words of two
       parts of the sent stream and left as good. The reset part of the case
       was already handled, because the first hop after a reset moves the
       pointer and clears the flag unless its epoch starts a frame.
     - high
     - Each frame pointer counts the words of the channel's current hop. A
       hop start after a hop of fewer than three words breaks the frame even
       where the position matches.
     - bench runs ``malformed`` (sub-band 1) and ``reset_epoch``; model
       check of the frame pointers after a cut hop
   * - R13
     - With ``out_ready`` high, all eight sub-bands completed a frame on
       every channel in one round of hops, and sub-band 7 then kept hopping.
       In completion order its frames waited behind 56 others, about 3,400
       cycles, while its channels reached the queued half again after about
       3,240, so the overrun rule dropped frames that the router had never
       held back.
     - high
     - The decoder takes the oldest frame of the sub-band being written
       first, and otherwise the oldest frame. The plan derives that no frame
       is then dropped with ``out_ready`` high, for any hop order.
     - bench run ``repeat_hops``
   * - R14
     - A hop header 0x14A0_0042 with bit 18 upset is 0x14A4_0042. Without a
       header check it opens its hop; a first draft of the check dropped any
       header with a reserved bit set, so its 512 data words found no open
       hop and the eight channels lost 16 frames at the next epoch. A
       configuration word with a reserved bit upset lost its write.
     - high
     - The check applies only inside an open hop, where the likely cause is
       an upset header bit on a data word, and such a word is taken as data.
       Outside an open hop nothing changes.
     - case ``header_between`` (hop headers with reserved bits set between
       hops open their hops and decode), in the bench since release 2.0;
       run r10
   * - R15
     - With 300 words of a sub-band 2 hop taken, a sub-band 5 header with a
       reserved bit upset was to be dropped without a cut, so 212 of sub-band
       5's words would have filled sub-band 2's hop and been decoded with no
       count to show it.
     - high
     - The rule targets the dominant case, an upset data word (512 of every
       513 words), by taking the word as data, which keeps the hop aligned.
       A genuine cutting header with a reserved bit upset is the stated cost
       (header check note, "What the rule leaves uncovered").
     - case ``header_inside`` (data words with the header bit set, of
       every type 0 to 15, decode to the sent bits and are not counted; a
       configuration word and a status request with reserved bits at 0
       inside a hop still act), in the bench since release 2.0; it failed on
       the RTL and netlist of release 1.2, run r10
   * - R16
     - Tied spare flops, about 25 to 50, would fail the project's scan check
       on every level, because it fails on any register on no chain.
     - medium
     - Spares carry one name prefix. The scan check passes over spare flops,
       and the spare check requires their clock, data, scan input and scan
       enable on a spare tie cell and their output unloaded.
     - ``checks/floorplan.py`` on every placed and routed layout; self-test
       case "floorplan spare flop on scan_en" fails as it should
   * - R17
     - A 90% target on the share of windows checked by the sign-off DRC
       would take 20 to 35 draws, because the draw favours wired windows and
       about 40 windows over the bank rows, halos and die margin hold almost
       no signal wire.
     - medium
     - Coverage is the share of signal wire length in checked windows, with
       a target of 90% in at most 12 draws, measured by
       ``checks/drc_coverage.py`` from the layout and each draw's windows.
     - run r13 (DRC coverage of the release-1.2 base and of the revisions'
       changed wires)
   * - R18
     - A flight revision configured only with the locked limits would be
       timed with 5 ps of hold uncertainty and 160 ps of slew, so a flight
       hold end between -5 and 0 ps would pass.
     - medium
     - The flight revision's modes read ``constraints/flight.sdc`` over each
       base mode file, as the flight stepping does.
     - ``signoff/saimaa_demod_flight_header_eco.toml`` of release 1.2.1
       (commit b120c00); its sign-off runs timed hold with 10 ps of uncertainty
   * - R19
     - The register groups' gate cell (ICGx1) gives a 268 ps edge into the
       23 fF of a macro's clock pin at SS, against the 80 ps clock
       transition limit, and repair may not size clock gates. A buffer after
       it, in series with release 1.2.1's feed and pin buffers, would put the
       macros, already the latest sinks at 325.6 ps, at about 370 to 385 ps,
       and the worst SRAM-input hold end (+2.3 ps) at about -23 ps.
     - high
     - Each SRAM wrapper has a gate of its own, ``sram_clock_gate`` on
       ICGx4, which takes the place of the feed buffer, with the pin buffer
       kept. The tree script takes the gate's clock pin off the clock net
       with the macro's, and hangs the gate on the register tree beside the
       tap that clocks it earliest, two gates a tree net at most; its output
       net is a clock net, so repair leaves it alone.
     - run r15 (insertion delay, clock transition and SRAM-input hold after
       the tree at 1.111 ns and 1.000 ns); the project's insertion-delay,
       clock-transition and floorplan checks on every level; sign-off runs
       s19
   * - R20
     - A draw's windows follow the seed and the wire in each window, so
       release 1.2's seeds draw other windows on new layouts, and they had
       reached 90.03 to 90.53% with 0.03 to 0.53 points of margin.
     - medium
     - Each 2.0 layout gets its own seeds, probed and chosen greedily after
       the release draw, within 12 draws; the flight stepping reuses the
       base's only where they draw the same windows on it.
     - run r16 (DRC coverage of each 2.0 layout by
       ``checks/drc_coverage.py``)
   * - R21
     - With the clock gated, an idle macro keeps its last word instead of
       going unknown, so a capture one cycle late takes one stale metric a
       frame, which the decoder corrects on a clean case and the bench,
       comparing egress words, would not see.
     - low
     - An RTL assertion at each of the four captures of macro read data (bank
       reader, both corner-turn lanes, survivor traceback) that the macro's
       chip enable was high the cycle before.
     - ``checks/capture_assertions.sh``: each capture moved one cycle later
       fails its assertion (4 of 4); its self-test fails on an edit that
       leaves the capture in place
   * - R22
     - The committed case ``malformed`` held a type 0 header 0x00000123 at
       word 200 of its long hop, which the header rule takes as a data word,
       so the 2.0 model gives other expected metrics and its description no
       longer held. Release 1.2's revisions passed it only because the bench
       compares frames and counts.
     - medium
     - The case is regenerated with the 2.0 model. Its header inside the hop
       is now a type 0 header with reserved bits at 0, a genuine ignored
       header, and its description says so.
     - case ``malformed`` on the RTL (bench run
       ``malformed,reset_epoch,header_between,header_inside``) and on the
       synthesized and final netlists (sign-off check gatesim)
   * - R23
     - At 60% starting utilization by the first cell estimate (core 164.16 x
       131.49 um, die goal 23,300 um2), with 8 um channels, the bank-pair gap
       cut to the halos and the 64x28 macros stacked, the free rows came to
       11,710 to 11,840 um2 for every survivor place, a fill of 64 to 65%
       against 63%. With the survivors side by side in the band, the ACS
       region was about 806 um2 for an array of about 770 um2 of cells
       before repair.
     - high
     - A die goal of 23,700 um2; the core is derived from the 2.0 netlist's
       measured cells (6,504.5 um2), which at that goal is 60% (165.834 x
       132.84 um, die 23,671 um2). The side-by-side survivor place is ruled
       out; the survivors stand east of the bank block, and the ACS fence is
       chosen from three floorplans laid out and measured.
     - run r17 (free rows 11,724 um2, fill 63.8% finished, the ACS fence at
       65.0% of the array's cells, global route without overflow); the
       floorplan check in CI and in the release run
   * - R24
     - The banks move by whole rows until their pins sit on M4 tracks, so at
       this height the rows cannot sit flush: the north banks drop and the
       south banks rise, and the band is narrower than 42 x 2 rows would
       leave, with slivers of rows under the halos.
     - low
     - The band, the bank channels, the survivors' rows and the ACS region are
       counted from the banks as placed; the base keeps its arithmetic.
     - run r17 (the floorplan's reported band: y 47.24 to 90.88 um, 43.64 um
       inside the halos)
   * - R25
     - The floorplan check held every level to 50% +/- 2 starting utilization
       and one 8 um pin channel, so the compact at 60% would fail it in the
       release run; and the survivors east of the bank block move the bank
       block 37 um west, onto the base's corner-turn column share and under
       the base's north pin window.
     - medium
     - The compact is stated as a derivative with another outline. The check
       reads each level's utilization, die, channel depth by macro class,
       macro positions and north pin window from that level's settings, with
       no base figure written into it. The corner-turn column (0.14 of the
       width) and the north pin window (0.16 to 0.22) are placed anew for the
       compact.
     - ``make check-compact-floorplan`` in CI: the compact's placed design
       passes against its own settings and fails against the base's (die,
       utilization, pin channel, macro positions, spare cells, north
       window); self-test cases "held to other figures" and "corner-turn
       macro moved"; the check on both compact levels in the release run
   * - R26
     - With the memory chosen by a top-level parameter whose default keeps the
       released levels' eight 256x64 banks, the locked testbench, which
       instantiates the top with no override, would elaborate the eight banks
       for the derivative too. Its bench, coverage and mutants would never
       reach the wide macros or the read-modify-write, and its netlist, which
       holds four 256x128, would fail equivalence to that RTL.
     - medium
     - The memory is chosen by each level's own design description and file
       list. The derivative has its own deinterleaver and macro wrapper under
       the module names that the top instantiates; the released files are
       unchanged.
     - the sign-off command's bench, coverage and mutants on the derivative's
       design description (``sram_256x128`` and the read-modify-write
       covered); equivalence of the derivative's netlists to its own RTL
   * - R27
     - CI ran the testbench, coverage and mutants only on the released RTL, so
       a low half captured a cycle late would pass synthesis, equivalence
       (to the broken RTL), placement and early sign-off.
     - medium
     - CI runs the derivative's own lock, design, bench, coverage and mutants
       checks, and the moved captures and merge on its RTL.
     - CI items ``wide-ci-signoff`` and ``capture-assertions-wide`` from a
       clean clone
   * - R28
     - The 16 um channel fallback widens the bank block from 86.88 to 102.88
       um. With the survivors and the egress strip east, the strip west of the
       banks falls from 38.2 to 22.2 um, which cannot hold the corner-turn
       column (24.6 um with its channel and halo) and the mixer, and puts
       ``core_clk`` and the south scan pins within the block's span.
     - medium
     - In this arrangement the channel depth is at most about 12 um, chosen at
       global route from the overflow and the congestion at the channel
       exits. Anything deeper is a different floorplan with its own regions
       and pins.
     - run r19 (overflow and congestion at the channel exits for each
       floorplan tried)
   * - R29
     - In ``reset_epoch`` the first hop's epoch moves wp to 9 with the frame's
       flag cleared, so the first word is a merge whose partner was never
       written. An assertion that seven words always lie between a word and
       its partner fires on a locked case.
     - low
     - The partner invariant and its assertion hold only while the frame's
       flag is set. A broken frame's merge takes whatever the low half holds,
       and the frame is never queued.
     - the partner assertion in every bench run of the derivative (the locked
       cases ``reset_epoch`` and ``malformed`` among them), seen to fail once
       on merges moved to wp 0 to 7, ahead of their partners
   * - R30
     - The plan counted 12 macros a slice and a saving of 0.5 mW. 4 + 4 + 2 is
       10, so 64 fewer on the chip and four fewer gates and clock sinks.
       Accesses fall from 272 to 152 a frame with the merge reads counted,
       and each macro leaks 0.13 mW.
     - low
     - Figures corrected (about 1.1 mW less), and the floorplan check counts
       each level's macros by class.
     - the derivative's power split against the compact's; the floorplan
       check on every level

Cases found already handled:

- A word written into the frame that the decoder is reading. The overrun rule
  already suppresses a frame that is being read, and the decoder starts a
  frame only when the egress has room for it, so it never stops in the middle
  of one. Covered by the bench run ``read_overwrite`` and an assertion in the
  deinterleaver that every such write marks the frame dropped.
- More frames waiting than the ready queue holds. Since R11 it holds 128,
  two a channel. Covered by the bench run ``queue_full`` (``out_ready`` low
  through 17 hops of every sub-band with all 64 channels active) and an
  assertion that no push meets a full queue.
- A configuration word right after a hop header of its sub-band. Hop control
  takes the hop's frequency words from the pending copies when it parses the
  header, so which hop uses a new word depends on word order alone, not on
  idle cycles at the ingress. Covered by the bench run ``config_order``, once without ingress gaps and once with 25 idle ``fe_clk`` cycles after every hop header.
