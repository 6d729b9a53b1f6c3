Saimaa-DEMOD plan
=================

Saimaa-DEMOD is one of sixteen identical slices of the payload processor, one
for each uplink beam. It splits each hop's sub-band into eight user channels,
detects the 8-ary FSK tones of every channel, turns them into rank-based bit
metrics, deinterleaves them a frame at a time and decodes each frame with a
rate-1/2, K=7 Viterbi decoder. It is built flat in ASAP7 as one level,
``saimaa_demod``. The ports, packet formats and arithmetic are in the interface
note; this note covers the units, their rates, the memories, the clocks and
resets, the floorplan and the budgets.

Units
-----

All rates are in ``core_clk`` cycles. Two complex samples a cycle is one FSK
symbol every 4 cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - rate
   * - ``ingress_fifo``
     - ``fe_clk`` to ``core_clk`` FIFO of 16 x 33 bits in flops, Gray pointers
       through synchronizers, reset request and acknowledge
     - one word a cycle on each side
   * - ``hop_control``
     - parses header words, counts the 512 data words of a hop, inserts the
       flush block, holds the 64 pending frequency words and the hop's
       snapshot of its sub-band's eight words, raises status requests and
       counter events
     - one word a cycle
   * - ``polyphase_filter``
     - 8-branch, 4-tap polyphase filter, history cleared at each hop
     - 8 branch outputs every 4 cycles
   * - ``bank_fft``
     - 8-point DIF FFT, fixed scaling
     - one transform every 4 cycles
   * - ``mixer``
     - per-channel NCO and complex multiply, two lanes
     - one sample a lane a cycle
   * - ``corner_turn``
     - a ping and a pong 64x28 SRAM on each lane; collects two symbols of four
       channels, reads them out a channel at a time
     - one write and one read a lane a cycle
   * - ``tone_fft``
     - 8-point DIF FFT with overflow-driven stage scaling, stages registered
     - one symbol every 4 cycles
   * - ``tone_energy``
     - I^2 + Q^2 of the eight tones
     - 8 energies every 4 cycles
   * - ``rank_sorter``
     - ranks and three 4-bit metrics
     - 3 metrics every 4 cycles
   * - ``deinterleaver``
     - packer, frame pointers, write queue, 8 x 256x64 SRAM banks, ready
       queue, overrun rule, shuffled reads
     - two metrics a cycle to the decoder
   * - ``viterbi``
     - branch metrics, 64 ACS units (``acs_array``), survivors in 2 x 128x64
       SRAM, traceback
     - one trellis step a cycle
   * - ``egress``
     - two-frame buffer, status counters and packets, output register with
       skid buffer
     - one word a cycle

Every unit runs on ``core_clk`` except the write side of ``ingress_fifo``.
Register groups are clocked through ``clock_gate`` (the kit ICG, test enable
on ``scan_en``). SRAMs sit behind ``sram_64x28``, ``sram_256x64`` and
``sram_128x64``; signals that cross clock domains go through ``synchronizer``.

Unit interfaces
~~~~~~~~~~~~~~~

Every unit has ``clk`` (``core_clk``), ``rst`` (the distributed synchronous
reset, active high) and ``scan_en``. A ``*_valid`` signal qualifies its group
in that cycle, and the fields named with it are don't-care otherwise. Buses of
eight values pack element k at bits ``[W*k + W-1 : W*k]``.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
   * - ingress FIFO to hop control
     - ``fifo_valid``, ``fifo_hdr``, ``fifo_data[31:0]``, ``fifo_ready``
       (a word is popped where valid and ready are both high)
   * - hop control to filter
     - ``smp_valid``, ``smp_start`` (first data word of a hop),
       ``smp_data[31:0]`` (zero for the four flush words),
       ``smp_subband[2:0]``, ``smp_epoch[3:0]`` (both held for the hop)
   * - hop control to mixer
     - ``hop_freq[95:0]``: the frequency words of the last parsed hop
       header's sub-band, kept-bin index i at ``[12i+11:12i]``, taken from the
       pending words when the header is parsed
   * - hop control to egress
     - ``stat_req_valid``, ``stat_req_tag[15:0]``, ``hop_number[15:0]``,
       events ``ev_hop_cut``, ``ev_word_dropped``, ``ev_config_write``
   * - filter to bank FFT
     - ``fil_valid`` (one cycle a block), ``fil_start`` (block 0 of a hop),
       ``fil_subband``, ``fil_epoch``, ``fil_i[95:0]``, ``fil_q[95:0]``
       (branch j, signed 12 bits)
   * - bank FFT to mixer
     - ``bfft_valid``, ``bfft_start``, ``bfft_subband``, ``bfft_epoch``,
       ``bfft_i[111:0]``, ``bfft_q[111:0]`` (bin k, signed 14 bits)
   * - mixer to corner turn
     - per lane (``a``, ``b``): ``mix_<lane>_valid``, ``mix_<lane>_i[13:0]``,
       ``mix_<lane>_q[13:0]``; shared: ``mix_slot[1:0]`` (channel slot in the
       lane), ``mix_block[7:0]`` (block m in the hop), ``mix_start`` (first
       sample of block 0), ``mix_subband``, ``mix_epoch``
   * - corner turn to tone FFT
     - per lane: ``ct_<lane>_valid``, ``ct_<lane>_i``, ``ct_<lane>_q``,
       ``ct_<lane>_channel[5:0]``, ``ct_<lane>_symbol[3:0]``,
       ``ct_<lane>_sample[2:0]``, ``ct_<lane>_epoch[3:0]``
   * - tone FFT to tone energy
     - ``tfft_valid``, ``tfft_re[127:0]``, ``tfft_im[127:0]`` (tone q, signed
       16 bits), ``tfft_channel``, ``tfft_symbol``, ``tfft_epoch``
   * - tone energy to rank sorter
     - ``en_valid``, ``en_energy[231:0]`` (tone q, unsigned 29 bits),
       ``en_channel``, ``en_symbol``, ``en_epoch``
   * - rank sorter to deinterleaver
     - ``met_valid``, ``met_value[11:0]`` (M_2 at ``[3:0]``, M_1 at ``[7:4]``,
       M_0 at ``[11:8]``), ``met_channel``, ``met_symbol``, ``met_epoch``
   * - deinterleaver to decoder
     - ``vit_valid``, ``vit_first``, ``vit_last``, ``vit_metric0[3:0]``
       (input 2s), ``vit_metric1[3:0]`` (input 2s + 1), ``vit_channel[5:0]``
       (with ``vit_first``), ``vit_drop`` (with ``vit_last``: suppress this
       frame); ``vit_accept`` back (a frame may start); 128 pairs on
       consecutive cycles once started
   * - deinterleaver to egress
     - event ``ev_overrun``
   * - decoder to egress
     - ``frm_valid``, ``frm_channel[5:0]``, ``frm_bits[121:0]`` (d[i] at bit
       i); ``frm_credit[1:0]`` back (free frame slots); the decoder starts a
       frame only when the frames it holds are fewer than the credit, so a
       frame is never refused

The frame pointers are aligned at a channel's first metric of a hop, so a hop
that gives a channel no complete two-symbol block leaves its pointers as they
were.

Lanes. Lane A carries kept-bin indices 0 to 3 and lane B indices 4 to B-1.
Within a block the mixer sends slot k of both lanes in the k-th cycle of the
block. The corner turn writes sample ``(m-1) mod 16`` of slot k at address
``{k, (m-1) mod 16}`` of the buffer of two-symbol block ``(m-1) / 16``, and reads
a complete block slot by slot, sixteen samples each. The tone FFT gathers one
symbol from each lane over eight cycles and transforms both, one every four
cycles on average.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
     - accesses
   * - 4
     - ``fakeram7_64x28``
     - corner turn, lane A/B x ping/pong, one 14+14-bit sample a word
     - one a cycle each
   * - 8
     - ``fakeram_256x64``
     - deinterleaver banks 0 to 7
     - two reads a cycle over the banks, word writes
   * - 2
     - ``fakeram7_128x64``
     - survivor ping/pong, one 64-state decision word a trellis step
     - one a cycle each

The instance paths are ``u_corner_turn.u_ram_a0``, ``u_ram_a1``, ``u_ram_b0``,
``u_ram_b1``, ``u_deinterleaver.u_bank0`` to ``u_bank7`` and
``u_viterbi.u_surv0``, ``u_surv1``; each wrapper holds its macro as ``u_macro``.
The two smaller macros ship no model, so we write behavioural models for
simulation (``rtl/macros``). A metric word write waits in a queue of two for a
bank that the decoder is not reading in that cycle.

Clocks, resets and modes
------------------------

- ``core_clk`` 900 MHz (1111 ps) at SS, 0.63 V, 100 C. One tree from the north
  pin, a clock gate for each register group, and from release 2.0 a clock
  gate for each SRAM, hung on the register tree rather than on a tree of its
  own (section SRAM clock gating). Insertion delay at most 350 ps to every
  sink, macros and gated leaves included.
- ``fe_clk`` 800 MHz (1250 ps), asynchronous, clocks only the write side of
  ``ingress_fifo``.
- ``core_rst_n`` is registered twice at the north edge and distributed as
  ``rst``. The ``fe_clk`` side is reset through the request and acknowledge
  described in the interface note.
- ``shift`` mode: ``scan_en`` high, both clocks at 100 MHz, clock gates enabled
  through their test enables. Sixteen chains of the kit scan flop (QN only, so
  the chains invert): chains 0 to 14 on ``core_clk`` and chain 15 on the
  ``fe_clk`` flops. No chain ends on a synchronizer's first stage.
- Flops, clock gates and clock buffers are LVT. SLVT goes only to chosen logic
  paths and stays under 28% of cells.

Decoder schedule and frame latency
----------------------------------

The ACS walks 128 steps, one a cycle, writing one decision word a step into one
survivor SRAM. Traceback of frame n runs on that SRAM while the ACS fills the
other with frame n + 1. The first traceback step uses the last decision word
from a register.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - last word written to frame ready, pick registered, decoder start
     - 3
   * - metric read: address, SRAM, nibble and bank select, branch metric
     - 3
   * - ACS
     - 128
   * - traceback
     - 123
   * - four words through the egress register
     - 5
   * - total without contention
     - 262 (limit 270)

The single_frame run measures 264 cycles, because the egress register and the
bench's sampling of the last word add two cycles to the sum.

Ready queue order
~~~~~~~~~~~~~~~~~

The ready queue holds 128 entries, two a channel, and keeps them oldest
first. Each cycle it registers a pick: the oldest frame of the current
sub-band (the sub-band whose hop is being written) if there is one, else the
oldest frame. A frame leaves from the middle of the queue the same way as on
an overrun removal, and the pick is withheld for one cycle after any entry
leaves, because it may name that entry.

With ``out_ready`` high this order drops no frame for any order of hops. Take a
frame f of sub-band S that completes in hop H. Its channel reaches it again
only with the 17th word after it, which is written in hop H + 5 at the
earliest, so S has at least five hops of writes in between, about 3,240 cycles
at the stated ingress rate (2,900 with the FIFO never empty). Only S's hops
bring the overwrite nearer, and during them S's frames go first. Ahead of f
stand at most 14 older frames of S (two for each other channel), and at each of
at most six hop starts of S one frame of another sub-band may be in progress.
With a backlog the decoder ends a frame every 129 to 134 cycles
(``repeat_hops`` run), so f has been read within 21 x 134 = 2,814 cycles of S's
hops. That run has no status traffic. A frame that reaches the egress while a
status packet is being sent waits for at most the packet's four words, and
frames go ahead of waiting requests, so with status packets on the egress the
decoder ends a frame every 138 cycles at most. The bound then becomes
21 x 138 = 2,898 cycles, still within the 3,240 cycles of S's hops at the
stated rate. In completion order f could wait behind every older frame of all
sub-bands, up to 63 of them, which is the case that the ``repeat_hops`` run
shows.

Stall bounds
~~~~~~~~~~~~

The interface states how long ``out_ready`` can stay low without a dropped
frame for two steady streams at the full ingress rate, a word at every
``fe_clk`` edge: one sub-band hopping continuously with epochs 0, 1, 2, ...,
and the eight sub-bands in turn, each with its own epochs from 0. Other words
in the stream (configuration, status requests, ignored headers) only lengthen
the hops. We derive both bounds from the schedule of the RTL, in ``core_clk``
cycles:

- The word that completes a frame joins the ready queue at most 2 cycles after
  it enters the write queue (9 in the wide derivative, where a merge, or the
  second word of a pair, waits longer). With the decoder idle the frame starts
  at most 3 cycles after it joins, because the pick is registered and a start
  is withheld while a word reaches the head of the write queue.
- With a backlog a frame starts at most 138 cycles after the one before it
  (section Ready queue order).
- A frame's last word enters the egress output stage 260 cycles after its
  start, or 264 behind a status packet. The decoder starts a frame only while
  it holds fewer than two frames whose last word has not entered the output
  stage. Let frame m be the first such frame when a stall of T cycles begins.
  The decoder can still start frame m + 1, and it starts frame m + 2 at most
  T + 270 cycles after frame m. The stall begins at most 264 cycles after
  frame m's start, and after the stall the output stage drains and the credit
  returns within 6 cycles, or within 10 where a status packet stands in the
  output stage ahead of frame m, in which case the stall began by cycle 260 of
  frame m.
- A frame is safe once 128 cycles have passed since its start, because a word
  that meets its last pair of reads, or comes later, leaves it whole.

One sub-band. Its channels complete their frames together, in bursts of B
frames with the first, second and third metric words of the hops with epochs
5, 10 and 15. The completing words enter the write queue within
d = 52 cycles of each other at B = 8 and 48 at B = 6 and 7 (the spread of
L_fe over the kept indices), and the frames join in that order, which is also
the order in which the decoder takes them. A frame is overwritten by its
channel's 17th word after the completing one. The shortest span between the
two is from the 196th data word of an epoch-5 hop to the 512th of the
epoch-10 hop, 2,881 ingress words (five hops of 513 and 316 more) or 3,601 ns. Less one cycle for the FIFO
crossing, that is W = 3,240 cycles at 900 MHz and 3,600 at 1 GHz. The
remaining differences of the front-end schedule only lengthen the span.

Let the burst's first completing word enter the write queue at cycle a, with
the decoder idle, as it is in this stream once the previous burst has been
served. Frame m then starts by a + 5 + 138 m, and frame k, for k >= m + 2, by
a + 275 + T + 138 (k - 2). The last frame, k = B - 1, is overwritten no earlier
than a + d + W, so no frame is lost while

.. code-block:: text

   T <= W + d - 403 - 138 (B - 3)

with 410 in place of 403 for the wide derivative. Frames taken before
frame m + 2 start earlier and meet the same bound with room to spare.

Eight sub-bands in turn. The round of epoch-5 hops completes eight bursts, 513
ingress words apart. At 129 cycles a frame or more the decoder serves fewer
than five frames in a hop (577 cycles at 900 MHz, 641 at 1 GHz), so the 8B
frames form one backlog that starts with the first burst. The earliest
overwrite among them is that of the first sub-band's frames, with its
epoch-10 hop 40 hops later: 20,836 ingress words (40 hops of 513 and 316
more), W8 = 23,441 cycles at
900 MHz and 26,044 at 1 GHz. We require every frame of the round to start 128
cycles before that first overwrite, whatever the order in which the ready
queue hands them out:

.. code-block:: text

   T <= W8 - 403 - 138 (8B - 3)

again with 410 for the wide derivative. The rounds of epochs 10 and 15 have
about 4,000 more cycles. The bound does not count that each sub-band's frames
go first during its own hops, so the stall that really drops a frame is
longer.

.. list-table::
   :header-rows: 1

   * - B
     - one sub-band, 900 MHz
     - one sub-band, 1 GHz
     - eight in turn, 900 MHz
     - eight in turn, 1 GHz
   * - 8
     - 2,192
     - 2,552
     - 14,613
     - 17,216
   * - 7
     - 2,326
     - 2,686
     - 15,717
     - 18,320
   * - 6
     - 2,464
     - 2,824
     - 16,821
     - 19,424

The figures are those of the wide derivative, which are the smaller. The
interface states them rounded down to hundreds.

Front-end latency
~~~~~~~~~~~~~~~~~

The front end is a fixed pipeline, so the write of a channel's last metric word
of a hop follows the core's read of the hop's 512th data word by a fixed number
of cycles when the decoder is not reading the bank that the word goes to:

.. list-table::
   :header-rows: 1

   * - kept-bin index i
     - L_fe(i), cycles
   * - 0 to 3 (lane A)
     - 46 + 16 i
   * - 4 to 7 (lane B)
     - 50 + 16 (i - 4)

The corner turn reads the last two-symbol block a channel slot at a time, 16
cycles a slot, which gives the steps of 16. The metric words of every
two-symbol block are written in kept-bin index order 0, 4, 1, 5, 2, 6, 3, 7,
leaving out the indices that B does not keep, and frames that complete
together join the ready queue in that order. A word that meets a decoder read
of its bank waits one or two cycles in the write queue. The FIFO adds at least
three cycles from the ``fe_clk`` edge that takes a word to the core's read of
it. The values were measured in the RTL simulation of the ``single_frame``
case, with the hop's last FIFO read and each metric word write traced.

Floorplan
---------

The block is a rectangle of 1.25:1, sized from the frozen netlist at 50%
starting utilization. The netlist with scan flops has 6,232 um2 of standard
cells, and the macros take 6,691 um2 (8 x 16.72 x 42.0, 2 x 16.72 x 21.6 and
4 x 14.63 x 6.0 um). The core is therefore 25,870 um2, snapped to whole sites
and rows:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 179.766 x 143.910 um (25,870 um2), 3,329 sites by 533 rows
   * - die
     - 185.166 x 149.310 um (27,647 um2), with 2.7 um (ten rows) around the core
   * - utilization on the frozen netlist
     - 50.0% (cells 6,232 um2, macros 6,691 um2)

The outline was fixed at RTL freeze and is written in the flow's settings, so
later netlists keep it.

- West third: ``ingress_fifo`` at the west pins, then ``hop_control``,
  ``polyphase_filter``, ``bank_fft`` and ``mixer``, placed freely by the
  placer in the order of the data flow.
- At 40% of the core width, the four 64x28 macros in a column with their pins
  facing west toward the mixer (R0 and MX alternating).
- East: the eight 256x64 banks in a north row and a south row, flush with the
  core's edges. Bank b sits above bank b + 4, because the decoder reads those
  two together. Neighbouring banks are mirrored about a shared pin channel of
  10 um (north MY/R0, south R180/MX).
- The decoder band between the rows holds the ACS array in a placement
  region, the bank read muxes and the two survivor SRAMs (pins west), with a
  12 um strip left at the east edge for the egress.
- Every macro has a 2 um halo and a soft blockage over its pin channel, and
  is moved by whole rows until its pins sit on M4 tracks. No macro is turned
  by 90 degrees.
- Pins: ``in_*`` and ``fe_clk`` west, ``out_*`` east, ``core_clk`` and
  ``core_rst_n`` north, ``scan_*`` south; on M4 at the west and east edges
  and on M5 at the north and south edges.
- Power: M1/M2 rails, M5 and M6 straps (M5 also over the macros to their M4
  pins), narrow M7 straps that carry the vias from M6 to M8, and M8/M9 straps;
  the M9 straps are the block's supply pins.

Size and margins
----------------

- Cells. The specification estimates about 48,000 placed cells. The sign-off
  limits plan 96,000 for the size check, twice the estimate on purpose,
  because synthesis settings alone can move the count by half. That figure is
  a ceiling for the size check, not a second estimate. The README's table
  holds placed cells against the estimate: layout r08 has 36,850 synthesized
  cells (sign-off run s07) and 49,100 placed cells with the scan flops, the
  clock tree and the repair buffers.
- Outline. The die fixed at RTL freeze, 185.166 x 149.310 um or 27,647 um2,
  is held by the sign-off limits as a goal: ``die_area_um2`` at most 27,648.
  A later netlist must fit this outline.
- Margins for the flight stepping. The base flow repairs data transition 25%
  under the 160 ps limit, that is to 120 ps, the flight stepping's limit, and
  repairs hold 10 ps over the base's 5 ps uncertainty, that is to 15 ps, 5 ps
  over the flight stepping's 10 ps (``flow/settings.tcl``). The base layout
  already meets the flight targets before the ECO: on r08 the flow reads
  hold +3.7 ps with 10 ps of uncertainty, and sign-off read 115.6 ps of
  worst data transition (run s07). The flight ECO only mends the ends that
  miss its own 5 ps hold margin or its 108 ps slew aim (9 slew ends on r08).
  That is why it adds 19 cells (flight ECO note, Margins).

Spare cells
-----------

From release 1.2 every build carries spare cells in its base layers, so that
a late change of function can be made in metal alone. They are placed by
``flow/spares.tcl`` right after global placement and the scan stitch, at the
free sites nearest the centre of each tile, and fixed there.

- Count. About 1% of the placed cells, that is about 490 of 49,300.
- Group. A small change, such as a decode of a few fields with one or two
  gates of control, maps onto 2- and 3-input NAND and NOR, inverters, AOI21,
  OAI21, an XOR and a buffer. A group therefore holds those ten gates (two
  inverters), one tie-low cell whose net ties every input of the group, and
  in every second group a scan flop, 11.5 cells on average. About 490 cells
  make about 43 groups.
- Tile. The rows outside macros, halos and pin channels cover about
  15,100 um2 of the core (measured on the floorplan with the check's own
  tile query). 43 groups over that area give 350 um2 a group, or a tile of
  about 19 um, which we round to 20 um. The core is split into 9 x 7 tiles of
  19.97 x 20.56 um, and a tile whose free rows cover at least 20% of it gets a
  group. That is 44 tiles and 506 spares (22 flops), 1.0% of 49,333 placed
  cells on the base.
- Reach. With a group every 20 um, any gate of the logic lies within about
  14 um of one. A change of about 30 gates draws on the nearest dozen groups,
  and its longest new wire stays near 50 um on M2 to M4, some 20 ps at SS,
  which fits a path with a few hundred picoseconds of slack.
- Cells. LVT for speed, never SLVT, and x1 drive except the BUFx4 and the
  INVx2. The combinational spares and the tie cell are dont_touch, so that
  repair neither removes nor sizes them; the flops are not, because a
  dont_touch flop stops the tree builder. A spare flop's clock, data, scan
  input and scan enable are tied, so it loads no clock net and lies on no
  chain, and every output is left open.
- Checks. ``checks/floorplan.py`` holds the placed and routed layouts to these
  rules: a group in every tile with 20% free rows, none in a halo or pin
  channel, no SLVT spare, every spare input on a spare tie cell and every
  output unloaded. Its scan check passes over flops named ``spare_``.

A change that uses a spare flop connects it to the nearest leaf of its clock
domain and into the nearest chain, both in metal.

1 GHz grade
-----------

The 1 GHz grade is a third build of the frozen RTL, beside the base and the
flight stepping: ``core_clk`` at 1.000 ns at SS, with every other limit of
the base (``fe_clk`` at 1.25 ns, scan shift at 10 ns, the same port budgets,
slew, insertion-delay, Vt, hold-buffer and IR limits, the same goals). It
keeps the base's outline, macros, power grid and supply pins, and its
floorplan places every signal pin on the layer and shape that the base's
committed abstract gives, so that its LEF replaces the base's in the chip
top. Only its constraints differ (``constraints/fast_*.sdc``, read through
``flow/fast.tcl``); the scan ports' functional budget stays 30% of the core
period, 300 ps.

Timed against 1.000 ns, the base's layout r08 misses by 73.6 ps in every
arithmetic class, because it was synthesized and repaired for 1.111 ns
(run r09). Synthesis against 1.000 ns and the flow's own repairs close all
of them with the base's settings unchanged: the grade's layout r09 keeps
6.75% SLVT cells and 5.5% hold buffers, and sign-off run s11 reads setup
+30.7 ps and hold +8.0 ps.

What limits the grade after closure, by class, on r09 at SS with the flow's
extraction (``make path-classes GRADE=fast``; sign-off reads the worst path
at +30.7 ps):

.. list-table::
   :header-rows: 1

   * - class
     - worst slack
     - worst path
   * - tone energy and ranks
     - +25.3 ps
     - a pair's energy (squares of the tone FFT outputs, summed) into the
       rank sorter's metric register
   * - mixer multiply
     - +28.3 ps
     - lane A rotation into ``mix_a_i``
   * - FFT work registers
     - +31.9 ps
     - corner-turn sample into a tone FFT overflow flag
   * - polyphase filter
     - +40.9 ps
     - tap position into an output register
   * - other logic
     - +42.5 ps
     - the decoder's accept into a ready-queue clock-gate enable
   * - ACS loop
     - +93.3 ps
     - path metric to path metric
   * - input / output ports
     - +125.9 / +135.9 ps
     - ``out_ready`` into the egress skid gate; ``out_data[0]``
   * - SRAM reads (decoder / corner turn)
     - +555.1 / +578.1 ps
     - survivor SRAM into ``survivor_word``; corner-turn SRAM into ``ct_b_i``

The speed is set by the one-cycle arithmetic: the energy sums, the mixer's
complex multiply, the FFT butterflies and the polyphase taps lie within
16 ps of one another. A shorter period would first take more SLVT cells in
those cones (the grade uses 6.75% of the 28% allowed) and then a register
stage in each, which is an RTL change. Next comes the ACS loop, which by its
own slack binds at about 0.91 ns and cannot take a register stage without
changing the decoder's schedule; then the ports, whose fixed budgets leave
them about 0.87 ns. The clock tree is not bound by the period, but its
insertion delay, 321.5 ps of the 350 ps allowed on r09, leaves 28.5 ps, as
little as the worst setup class. The worst hold end is again an SRAM data input
(+8.0 ps at FF, run s11), timed with the SRAMs' typical-only views.

SRAM clock gating
-----------------

Up to release 1.2.1 the 14 SRAM clock pins hung ungated on the register tree.
The kit's SRAM Liberty charges 1.345 pJ on each clock edge whatever the chip
enable, so each macro cost 2.42 mW at 900 MHz, and the 14 together 33.9 of
the 61.8 mW of workload power (release run s17). From release 2.0 each SRAM
wrapper puts a clock gate of its own (``sram_clock_gate``) in front of its
macro's clock pin. The gate's enable is the macro's chip enable, which also
stays on the macro's pin, and its test enable is ``scan_en``, so in shift mode
every macro clock runs as before. Reads and writes take place in the same
cycles as before, so function, frame latency and throughput do not change.

The duty of each class follows from the schedule at the sustained rate of one
symbol per 4 cycles, that is three metrics every 4 cycles and one 256-metric
frame every 341 cycles:

.. list-table::
   :header-rows: 1

   * - macros
     - accesses in 341 cycles
     - duty
     - clock-pin power
   * - 4 corner turn
     - one write and one read a lane a cycle
     - about 100%
     - 9.7 mW
   * - 8 deinterleaver banks
     - 16 word writes and 256 reads over 8 banks, 34 a bank
     - about 10%
     - 1.9 mW
   * - 2 survivor
     - 128 writes or 123 traceback reads each, alternating
     - about 37%
     - 1.8 mW

The clock-pin power falls from 33.9 to about 13.4 mW and the workload power
to about 41.5 mW at 900 MHz (43.6 mW for the 1 GHz grade). The specification's
power goals are 45.0 and 48.0 mW. The workload is not at the sustained rate
throughout, so its duties come out lower than these (run s19).

- Cell. The register groups' ICGx1 gives a 268 ps edge into a macro's 23 fF
  at SS, and repair may not size a clock gate. The SRAM gate is ICGx4, which
  drives the strong buffer kept at the macro's clock pin (BUFx16f) and up to
  65 um of wire within about 50 ps of transition.
- Tree. The tree script takes each gate's clock pin and its macro's off the
  clock net before the tree is built, so the builder makes no macro tree.
  After the tree it hangs the gate on the register tree beside one of the
  register tree's clock pins (a flop's or a register group gate's), its tap,
  and the macro behind the pin buffer. The taps' arrivals differ by about
  150 ps, because the builder balances the flops behind each register group's
  gate, not the gates. Within 25 um of the nearest free tap to the macro's
  pin, the script takes the tap whose estimated macro arrival (the tap's
  arrival, 75 ps for the gate and pin buffer, 0.3 ps a um of wire) comes
  nearest the flops' mean arrival, with 0.2 ps a um of the gate's distance
  added so that the nearer of two taps alike wins. A tree net takes four
  gates at most, because each gate adds about 2 fF to it. The macro that would
  lose most on its second-best net chooses first. The gate's output net is
  marked as a clock net, so repair does not buffer it.
- Limits. Every macro is held within its release 1.2.1 arrival of 325.6 ps at
  most, and within 350 ps of insertion delay; every clock pin within 80 ps of
  transition; each gate within 90 um of its macro's clock pin, which the
  floorplan check holds (the far corner of a bank's pin edge lies about 60 um
  from the nearest tap).
- Enable timing. The gate's enable must settle before the gate's clock edge,
  which comes before the macro's by the gate's delay and its wire, and a clock
  gate has a larger setup than a flop. Every chip enable is a few gates from
  registers. The path class "SRAM enable into gate" is read after the layout
  at both periods (``make path-classes``); a class within 5% of the period
  would get its enable registered a cycle earlier in the RTL, with the access
  unchanged.
- Hold. ``make path-classes`` also reads the worst hold end into the SRAM
  inputs and into the gates' enables at FF.
- Stale read data. With its clock gated an idle macro keeps its last word
  instead of going unknown, so a capture one cycle late would take one stale
  metric a frame, which the bench, comparing egress words, would not see.
  Each of the four captures of macro read data therefore asserts that its
  macro's chip enable was high the cycle before (design review R21).

The header check of release 1.2's metal revisions went into the RTL with the
gates, because a base-layer change must carry the metal fixes made before it.
The RTL of release 2.0 is commit f99777e, frozen after run
r15 had shown that the gates fit the tree. A later change needs a reason from
a report, a review or a failing test.


Compact outline (release 3.0)
-----------------------------

The base was sized at 50% starting utilization, and release 2.0 leaves its
rows half empty: about 7,600 um2 of placed cells in about 15,100 um2 of free
rows, with no overflow and +36.5 ps of setup (run s20). The payload processor
holds sixteen slices, so every um2 of the slice counts sixteen times. Release
3.0 adds the compact, a derivative of the frozen 2.0 RTL in a smaller outline:
the same RTL, synthesized netlist, macros, clocks, modes, pin sides and
layers, and the same timing, power and electrical targets, with the die held
to at most 23,700 um2 (14% under the base's 27,647 um2). It is built by
``make GRADE=compact`` with the settings of ``flow/compact.tcl`` over the
flow's, and it has a flight stepping of its own, the unchanged flight ECO on
its routed database. The compact has no 1 GHz grade.

The requirements' 50% starting utilization and their outline stay those of
the three released levels, the base, the flight stepping and the 1 GHz grade,
whose layouts equal release 2.0's. The compact is a derivative with another
outline, at 60% starting utilization, and the floorplan check holds it to its
own settings.

Outline
~~~~~~~

The 2.0 netlist with its scan flops has 6,504.5 um2 of standard cells at the
floorplan (the clock gates and the header check added about 270 um2 to the
1.x netlist's 6,232 um2), and the macros take 6,691.3 um2. The die goal
leaves a core of at most about 166.0 x 132.8 um at 1.25:1 inside the base's
2.7 um margin, so the outline is derived at 60%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 165.834 x 132.840 um (22,029 um2), 3,071 sites by 492 rows
   * - die
     - 171.234 x 138.240 um (23,671 um2), 2.7 um around the core
   * - starting utilization
     - 59.9% at the floorplan (cells 6,504.5 um2, macros 6,691.3 um2)

An estimate of 6,240 um2 of cells had put this core at 59%; with the cells
as they are it is 60%, and a 59% core (167.2 x 133.8 um, die 24,030 um2)
would miss the goal. The aspect ratio, the core margin, the supply pins on
M9, the grid's layers and pitches and the pin sides and layers are the
base's.

Where the area goes
~~~~~~~~~~~~~~~~~~~

Blocked core area by item on the compact's floorplan C (run r17), counted
once each, in the order given:

.. list-table::
   :header-rows: 1

   * - item
     - compact
     - base
   * - macros
     - 6,689 um2
     - 6,687 um2
   * - 2 um halos, outside the macros
     - 2,356 um2
     - 2,286 um2
   * - bank pin channels, beyond the halos
     - 672 um2 (two channels of 8 um)
     - 1,008 um2 (10 um)
   * - survivor pin channel, beyond the halos
     - 259 um2 (8 um)
     - 346 um2 (10 um)
   * - corner-turn pin channel, beyond the halos
     - 144 um2 (8 um)
     - 192 um2 (10 um)
   * - open core
     - 11,913 um2
     - 15,364 um2

Each pin channel's depth is derived from its pins and the tracks that reach
them. The SRAM pins sit on M4 tracks, one pin in six tracks along the pin
edge, so the horizontal tracks (M2 and M4) that reach the pins are not what
limits a channel; the vertical fan-out is. Every pin's wire needs a vertical
track in the channel to reach its cell: M3 gives 27.8 tracks a um and M5
20.8, less the M5 straps (two 0.12 um straps with their spacing every
5.4 um, about 1.8 tracks a um), about 46.8 a um, of which the router uses
70% (layer adjustment 0.3), 32.8 a um.

.. list-table::
   :header-rows: 1

   * - channel
     - pins it serves
     - depth at which each has a vertical track
     - depth set
   * - between the two banks of a pair
     - 2 x 139
     - 8.5 um
     - 8 um; the last 6% take M5 over the macros
   * - west of the survivor column
     - 2 x 138
     - 8.4 um
     - 8 um
   * - west of the corner-turn column
     - 4 x 65
     - 7.9 um
     - 8 um

No channel comes out narrower than 8 um, the plan's minimum, so all are 8 um.
The 6 um gap between bank pairs is cut to the two halos (4 um) and the four
64x28 macros are stacked, each on the next row above the one below that puts
its pins on the M4 tracks. Halos at the core edge cover no rows and give
nothing back.

Free rows and fill, by the spare check's tile query (rows outside halos and
pin channels), on floorplan C:

- free rows 11,724 um2 (the base 15,143 um2), about 2% under the 12,000 um2
  that had been estimated, because the track-aligned bank rows leave slivers
  under their halos;
- placed fill 59.8% at placement (7,011 um2) and 63.8% after the tree and
  repair (7,483 um2), against about 63%.

Decoder band and macro places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks are moved by whole rows until their pins sit on M4 tracks, so they
do not sit flush with the core's edges: in the 492-row core the band between
the rows runs from y 47.24 to 90.88 um, 43.64 um inside the halos. It cannot
hold the survivor column (2 x 21.6 um, 3 um apart, with halos 50.2 um), and
side by side in the band, pins west, the survivors would leave the ACS array
about 800 um2 for an array of 770 um2 of cells before repair, so that
placement is ruled out (design review R23). The compact places:

- the survivor column east of the bank block, beside the 12 um egress strip,
  centred on the band, pins west to the band's east end, with its own 8 um
  channel;
- the bank block west of the survivors' channel and halo, from x 42.93 to
  129.81 um, 37 um west of where the base's rule would put it; bank b stays
  above bank b + 4;
- the corner-turn column in the middle of the 38 um strip west of the bank
  block (its centre at 0.14 of the core width) instead of at the base's 40%,
  which would put it under the bank block;
- the north pin window (``core_clk``, ``core_rst_n``) from 0.16 to 0.22 of
  the core width, at that strip's east end, west of the banks, where the
  base's 0.38 to 0.46 would put the pins over the north bank row.

The band, the channels and the survivors' rows are counted from the banks as
placed. The base's floorplan keeps its release 2.0 arithmetic, and its
layout is unchanged.

ACS region
~~~~~~~~~~

Synthesis keeps the names of the ACS array's registers and clock gates (712
cells, 259 um2) but not of its logic. The base fences those 712 cells over
the whole band west of the survivors. In the compact three fences were laid
out and judged at placement and global route (run r17):

.. list-table::
   :header-rows: 1

   * - floorplan
     - fence
     - its fill at placement
     - placed fill of the free rows
     - ACS loop, placed / routed
     - after global route
   * - A
     - the whole band, 3,704 um2, registers only
     - 7.8%
     - 60.9%, 65.0% finished
     - +167.7 / +159.8 ps
     - overflow 124, mended by rerouting
   * - B
     - 398 um2 at the band's east end, registers at 65%
     - 67.3%
     - 60.1%, 63.8% finished
     - +37.6 / +33.4 ps
     - overflow 42, mended by rerouting
   * - C
     - 1,185 um2 at the band's east end, the whole array at 65%
     - 67.8%
     - 59.8%, 63.8% finished
     - +187.3 / +55.3 ps
     - no overflow

A kept 3,400 um2 of rows from the other cells, which packed the rest of the
core to about 85%. B drew the array's unnamed logic out of the fence and cost
the ACS loop 130 ps at placement. C walks back from the array's registers to
every combinational cell whose loads all lie in the array (5,367 cells,
770.2 um2, the array's estimate) and fences them together at 65%. C is kept:
it is the only one with no overflow, the array's cells fill its fence to
65.0% at the floorplan, and it needs the fewest cells (48,399). The routed
ACS loop keeps +55.3 ps: after the tree its launch and capture gates' subtrees
differ by about 60 ps. The block's worst setup end is not in the ACS but in
the tone energy sums, as in the base.

What stays
~~~~~~~~~~

The SRAM clock gates and the tree rule of release 2.0, the insertion delay
limit of 350 ps, clock transition 80 ps and every SRAM-input hold end
positive at FF; spare cells in 20 um tiles of the compact's free rows, one
group in each tile with 20% of free rows or more (40 groups, 460 cells, about
1% of placed cells); scan chains stitched by location, 16 chains; the power
grid at the base's pitch; and the repair margins of the base (data
transition to 120 ps, hold to 15 ps), so that the flight ECO finds room at
63.8% fill.

Pins keep their sides and layers. They were placed once by the floorplan's
own rules for the compact's edges (floorplan C), and from then on they are
held by the compact's own pin plan, ``flow/pins_compact.lef``, written by
``flow/pin_plan.py`` from that abstract.

Wide deinterleaver macros (release 4.0)
---------------------------------------

The wide derivative keeps the deinterleaver's metrics in four
``fakeram_256x128`` instead of eight ``fakeram_256x64``. Macro m holds bank m
in its low half and bank m + 4 in its high half, so the decoder's two reads of
a step come from one macro in one access. It is built from its own RTL and
synthesized netlist by ``make GRADE=wide``, with ``flow/wide.tcl`` over the
compact's settings, in the compact's core of 165.834 x 132.84 um (60.0%
starting utilization, die 23,671 um2), and has a flight stepping of its own.
The macro area is the compact's, 6,691 um2 in 10 macros: 4 x 14.63 x 6.0,
4 x 16.72 x 84.0 and 2 x 16.72 x 21.6 um.

Memory and write path
~~~~~~~~~~~~~~~~~~~~~

The decoder reads banks b and b XOR 4 in the same cycle at the same word and
nibble, so a pair of banks behaves as one 128-bit memory. The derivative's
deinterleaver (``rtl/wide/deinterleaver.v``, with the wrapper
``rtl/wide/sram_256x128.v`` and its clock gate) replaces the released one
under the same module name, and its design description
(``designs/saimaa_demod_wide.json``) lists it in place of the released
deinterleaver and 256x64 wrapper. The top, the bank reader, the write queue,
the frame pointers and every other file are the released ones, and the
locked testbench runs on the derivative unchanged. The memory map, the write
timing, the queue depth and the front-end latency are in the specification,
section Wide-macro derivative. In short:

- one read a step, of macro ``b[1:0]``, whose low and high halves feed the
  bank reader's eight capture registers as before;
- words at wp 0 to 7 are written whole, and words at wp 8 to 15 are merged
  with the low half by a read-modify-write that takes at most six cycles at
  the head of the queue, so the two entries never fill;
- the frame's last word is always a merge, so a frame reaches the decoder two
  cycles later than in the released levels (266 to 267 cycles against the
  270-cycle bound).

Power
~~~~~

Per frame the deinterleaver makes 152 macro accesses instead of 272: 128
reads (one a step instead of two), 16 writes and 8 merge reads. At the
workload's duty that saves about 0.6 mW of clock-pin power, and the four
macros fewer leak 0.13 mW each, so the workload power should fall by about
1.1 mW against the compact's. The power split of run s24 shows what the
layout gives. The total SRAM power that the IR analysis takes is unchanged
(4 x 3.0 mW for the 256x128 against 8 x 1.5 mW), so the IR drop should stay
near the compact's 1.31%.

Bank row
~~~~~~~~

Each 256x128 is the footprint of two stacked 256x64, 84 um tall, with 267
signal pins on M4 along its west edge: ``rd_out`` over the lowest 37 um,
``wd_in`` from 39 to 76 um, then address and controls, and ``clk`` at
83.6 um. Two such macros cannot stand one above the other in a 132.84 um
core, so the four stand in one row on the south edge of the core, in the
compact bank block's place (x 42.93 to 129.81 um), as two pairs each mirrored
about a shared pin channel and the pairs back to back with their halos. The
strip above them, y 89.24 um to the core's top edge (46.30 um, after the
banks moved up two rows to put their pins on the M4 tracks), takes the place
of the compact's band between the bank rows.

We put the row on the south edge because the band then lies under the north
pins and beside the survivors and the east pins, all where the compact has
them. Every macro is flipped top to bottom (R180 west of its channel, MX east
of it), so that its 128 read pins lie at the band end of its pin edge and its
clock pin at the core edge:

- the read data are the decoder's input and the bulk of the channel's wires,
  and at the band end they stay within 37 um of the channel's exit; flipped
  the other way, all 128 would start 47 to 84 um from it;
- the clock pin is one wire. Its strong buffer stands beside the pin, and its
  gate hangs on a free register-tree tap within reach, as in release 2.0, and
  drives the buffer over the macro on the clock layers (M5, M6).

Pin channels
~~~~~~~~~~~~

Each pair's channel serves 2 x 267 pins over 84 um and opens only at the
band, twice the wires of each compact channel's exit (2 x 139 over 42 um). At
the compact's 32.8 usable vertical tracks a um, every pin would have a
vertical track in the channel at 16.3 um, but that depth leaves no room west
of the bank block for the corner-turn column (design review R28), so at most
12 um was tried. The global route decided (run r19): at 12 um and at 8 um the
channels stayed half used (mean congestion 49 to 53% on the open router's
map), because most of the wires leave over the macros on M5 to M7 at either
depth, and the heat gathers at the exits and along the band's lower edge,
where those wires turn. The exits were no more congested at 8 um (means of 73
and 79%, against 73 and 80% at 12 um), and 8 um gives back 665 um2 of rows
and keeps the bank block, the pins and the corner-turn column where the
compact has them. The bank channels are 8 um, as are the survivor and
corner-turn channels.

Where the area goes
~~~~~~~~~~~~~~~~~~~

Blocked core area by item, counted once each in the order given, on a 0.02 um
raster (``runs/floorplan_figures.py``) of the wide derivative's floorplan B
(run r19) and the compact's floorplan C (run r17):

.. list-table::
   :header-rows: 1

   * - item
     - wide
     - compact
   * - macros
     - 6,693 um2
     - 6,693 um2
   * - 2 um halos, outside the macros
     - 2,105 um2
     - 2,356 um2
   * - bank pin channels, beyond the halos
     - 669 um2 (two channels of 8 um, 336 and 333 um2)
     - 669 um2 (four channels of 8 um)
   * - survivor pin channel, beyond the halos
     - 259 um2
     - 259 um2
   * - corner-turn pin channel, beyond the halos
     - 144 um2
     - 144 um2
   * - open core
     - 12,161 um2
     - 11,910 um2

Two tall channels block as much as four short ones, and one bank row has
fewer halo edges inside the core than two, which gives back 251 um2. By the
spare check's tile query the free rows are 11,983 um2 against the compact's
11,724 um2, and the placed cells fill them to 58.6% at placement (7,017 um2)
and 62.0% after the tree and repair (7,431 um2), against the compact's 59.8%
and 63.8%.

Band and macro places
~~~~~~~~~~~~~~~~~~~~~

With the bank block at the compact's x, the other places follow as in the
compact, counted from the banks as placed:

- the survivor column east of the bank block beside the 12 um egress strip,
  centred on the band (y 88.56 to 135.00 um), pins west with its own 8 um
  channel;
- the corner-turn column at 0.14 of the core width, in the strip west of the
  bank block;
- the north pin window at 0.16 to 0.22 of the core width, over that strip;
- spare cells in the same 20 um tiles, a group in each of the 40 tiles with
  20% of free rows or more (460 cells, 0.96% of the finished cells); the 16
  tiles over the bank row have none.

ACS region
~~~~~~~~~~

The fence follows the compact's floorplan C rule: the array's registers and
clock gates with the logic whose loads all lie in the array (5,371 cells,
771.0 um2) at 65%, which gives 25.6 x 46.3 um at the band's east end,
beside the survivor channel. There it stands over part of the east pair's
channel exit. Three floorplans were judged at placement and global route
(run r19):

.. list-table::
   :header-rows: 1

   * - floorplan
     - channels, fence
     - free rows, placed fill
     - ACS loop placed, worst placed
     - gcells at 90% or more: map, exits
     - after global route
   * - A
     - 12 um, band's east end
     - 11,318 um2, 62.0%
     - +157.3, +12.4 ps
     - 10,333; 17 and 55 (exits 12 um wide)
     - overflow 2, mended by rerouting
   * - B
     - 8 um, band's east end
     - 11,983 um2, 58.6%
     - +167.1, +8.2 ps
     - 8,962; 7 and 13
     - overflow 1, mended by rerouting
   * - C
     - 8 um, centred between the two exits
     - 11,983 um2, 58.6%
     - +159.6, +6.0 ps
     - 9,064; 7 and 20
     - no overflow

B is kept. C tested whether the fence heats the east exit: moved off it, the
exit stayed as hot and the map came out the same, while the ACS loop lost
7.5 ps at placement and the survivors' write data gained about 40 um of wire.
The congestion map is read with the supply grid in place, because the router
sees it.

Tree
~~~~

After the tree the ACS loop of B kept only +54.6 ps: the tree builder hung
three of the array's eight group gates one buffer deeper than the rest, so
their flops came about 40 ps late, and the launch and capture of the worst
loop path stood 58.7 ps apart after pessimism removal. The loop runs through
every group, so the groups' gates must be clocked at one level. The tree step
takes the gates named by ``clock_level_gates`` (here
``u_viterbi.u_acs_array.g_group*``) and moves any that arrives over 20 ps
after the earliest onto the earliest one's tree net, removing the tree
buffers that are left without a load. The gates then arrive within 5 ps of
each other and the loop keeps +148.9 ps. Bounding the tree builder's skew
instead (``-max_skew`` of 30 ps) balanced the array too, but raised every
arrival by about 60 ps and broke the 350 ps insertion delay limit. The tone
energy sums' launch and capture gates hang at one level, with subtrees 5 ps
apart.

What stays
~~~~~~~~~~

The tree rule of release 2.0 for the 10 macro gates (two to a tree net),
insertion delay of at most 350 ps (297.3 ps), clock transition of 80 ps
(66.6 ps), every SRAM-input hold end positive at FF (+11.6 ps), the repair
margins of the base, scan chains stitched by location and the power grid at
the base's pitch. The bank gates hang 53 to 71 um from their clock pins,
within the floorplan check's 90 um. Sign-off's timing and electrical checks
pass with +37.7 ps of setup and +9.4 ps of hold, and the flight ECO adds 26
cells (0.05%). Every one of the 107 pins of the compact's pin plan stands
clear of the bank row, so ``flow/pins_compact.lef`` holds the derivative's
pins too and it needs no plan of its own.

The floorplan check counts each level's macros by class from its settings
(``macro_counts``: 4 of 64x28, 4 of 256x128 and 2 of 128x64 here, 4, 8 and 2
in the released levels) and, for a single bank row, holds the banks to their
edge, their channel and pair gap and their read pins at the band end. ``make
check-wide-floorplan`` runs it on the derivative's placed design and sees it
fail against the compact's settings.
