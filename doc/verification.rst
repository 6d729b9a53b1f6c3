Saimaa-DEMOD verification
=========================

The top-level testbench, ``saimaa_demod_tb`` in ``tb/saimaa_demod_tb.sv``,
drives the ingress port with a case from the reference model and checks every
word that leaves the egress port. It is written from the interface note and the
plan, and it never looks inside the design. Each case lives in
``tests/cases/<case>/`` as the model writes it: ``ingress.hex`` (the words to
send), ``frames.hex`` (the expected frames in completion order) and
``counts.hex`` (the number of words and frames, and the final ``hops_cut``,
``words_dropped``, ``config_writes`` and hop number).

How the bench works
-------------------

The bench has four parts that run side by side.

- The driver offers the case's words on ``fe_clk`` and moves on only when a word
  has been taken (``in_valid`` and ``in_ready`` both high at an edge). It can
  also slip in words of its own: up to eight status requests back to back,
  filler words before hop headers or, while a reset is under way, ignored
  headers (type 0) that are expected to be lost.
- The ingress record parses every word that the design took, in order, the way
  hop control does. It counts cut hops, dropped words, configuration writes and
  hop headers, keeps the tag of each status request, and notes the acceptance
  time of the first and 512th data word of each hop. At the end of a whole case
  its counts must equal ``counts.hex``, which checks the bench against the
  model as well.
- The egress monitor collects words into packets of four. Every word of a
  packet must have the same ``out_status`` and ``out_last`` must be high on the
  fourth word only.
- The sequencer runs one of the runs below, then sends a last status request of
  its own, waits for the answer and watches the port for another 300 cycles.

Frames
~~~~~~

The expected frames are split into one list for each channel, in the order in
which the model completed them. A frame that leaves must equal the next
expected frame of its channel, word for word, and frames of different channels
may leave in any order, except in the ``current_subband`` run. At the end
every list must be empty, and any frame of a channel whose list is empty is an
error. In the overrun run a frame must instead equal some later expected frame
of its channel, so that frames may be missing but never mixed or out of order,
and the frames passed over are counted as dropped.

Status packets
~~~~~~~~~~~~~~

A status packet must answer the oldest request not yet answered, so the tags
come back in order. In most runs a request that arrived while two others were
still unanswered may be missing, because the design may have dropped it.

The ``status_frame`` run checks the drop rule exactly. Its requests arrive only
while the egress is in a known state, and the bench gives each one its outcome
as it is taken at the ingress. While ``out_ready`` is high every request must be
answered. When ``out_ready`` falls with the egress idle, the next three requests
must be answered (one held in the output register and two waiting) and every
later one until ``out_ready`` rises must be dropped. A packet must then answer
the oldest request that is due an answer, and the final packet counts exactly
the dropped requests in ``words_dropped``. No request reaches the egress within
five cycles of an edge of ``out_ready``, which keeps the outcome free of the
FIFO latency.

The counter fields are timing dependent in mid-run, so the bench checks them
against bounds taken from its own record:

.. list-table::
   :header-rows: 1

   * - field
     - accepted values
   * - hop number
     - that of the last hop header before the request, or of a header taken
       later but before word 0 appeared
   * - ``frames_sent``
     - the frames received before word 0 appeared, or one fewer if a frame
       ended in the last three cycles
   * - ``hops_cut``, ``words_dropped``, ``config_writes``
     - between the bench's count at the request and its count when word 0
       appeared (``words_dropped`` may add the requests that could be dropped)
   * - ``overrun_drops``
     - 0, except in the overrun run, where it never falls and is at least the
       number of frames passed over so far

The final request comes when no frame is in flight, so its packet must hold the
exact values: the last hop number, the frames received, the bench's counters
(plus any dropped requests) and, in the overrun run, the number of expected
frames that never arrived.

Port rules
~~~~~~~~~~

Every run also asserts these rules from the interface note:

- While ``out_valid`` is high and ``out_ready`` low, ``out_valid``,
  ``out_last``, ``out_status`` and ``out_data`` keep their values.
- ``out_valid``, ``out_last`` and ``out_status`` are never unknown from the
  third ``core_clk`` edge of the first reset on, nor is ``in_ready`` once the
  ``fe_clk`` side has been reset, nor ``out_data`` when a word is taken.
- After ``core_rst_n`` falls, ``in_ready`` must be low within four
  ``core_clk`` and four ``fe_clk`` periods, and must stay low until two periods
  of each clock after ``core_rst_n`` rises. The first bound allows for the two
  reset registers, the request register, the two synchronizer stages and the
  cycle in which ``in_ready`` drops, with one cycle of margin on each side. The
  second is the earliest that the request can have fallen and crossed back.
- ``out_valid`` must be low from the second ``core_clk`` edge after
  ``core_rst_n`` falls until three edges after it rises. A packet cut by the
  reset is dropped by the monitor, and the next word must start a new packet.

A watchdog ends a run that passes its cycle budget (twice the case's words plus
20,000 core cycles in most runs). The bench stops after 20 errors. A run passes
when it prints ``BENCH PASS`` as its last line.

Runs
----

Each run is chosen by ``+test=NAME``. The sign-off command adds
``+period_ns=1.111``, which sets the ``core_clk`` period, or
``+period_ns=1.0`` for the 1 GHz grade (run s11), whose bench is the same.
``fe_clk`` runs at 1.25 ns unless the run says otherwise.

The sign-off command takes at most twelve entries of plusargs, so ``+test``
also takes a comma-separated list. The runs of a list follow one another in
one simulation, each from its own power-up reset, and each prints its error
count as ``run NAME: N errors``. The clocks are set once, for the first run of
the list, so ``saturated`` and ``fe_late`` always stand alone. The entries are:

.. code-block:: text

   workload   saturated   single_frame   reset_mid   reset_short   fe_late
   overrun,read_overwrite,queue_full   malformed,reset_epoch,header_between,header_inside
   config,config_order   status_frame   ties,current_subband
   backpressure,repeat_hops

.. list-table::
   :header-rows: 1

   * - run
     - case
     - stimulus
     - checks beyond the common ones
   * - ``workload``
     - workload
     - stated clocks, back-to-back hops, ``out_ready`` high
     - ``in_ready`` stays high from the first word taken to the last; this run
       gives the activity for power and prints ``FIGURE cycles``
   * - ``saturated``
     - workload, with 16 filler words before each hop header but the first
     - ``fe_clk`` at half the ``core_clk`` period, so the FIFO stays full
     - prints ``FIGURE symbol_cycles`` and ``FIGURE hop_overhead_cycles``;
       the fillers are configuration words that write channel 0's frequency
       word again, so a filler that the full FIFO loses or reads twice shows in
       ``config_writes``
   * - ``single_frame``
     - single_frame
     - nothing else in flight
     - prints ``FIGURE frame_latency_cycles`` and fails when the total exceeds
       270 + L_fe(i)
   * - ``reset_mid``
     - workload, then config
     - once three frames have left, ``out_ready`` falls in the middle of the
       next frame and a 20-cycle reset follows, with the front end in mid-hop
     - the cut frame does not resume, and the config case then passes in full
   * - ``reset_short``
     - 700 words of workload, then single_frame
     - a two-cycle reset, then a status request offered while ``in_ready`` is
       low
     - the request is taken in the first cycle of ``in_ready`` and its packet,
       the first egress word after the reset, shows every counter at 0
   * - ``fe_late``
     - single_frame, twice
     - ``fe_clk`` stopped through the power-up reset and started 60 cycles
       after it; then stopped after 1,300 words, a 10-cycle reset while it
       stands, and started again 100 cycles later
     - ``in_ready`` is low at ``fe_clk`` edges 4 to 6 after each start (edges 1
       to 3 may still show the old state); the second pass must match in full,
       so no stale FIFO word is read
   * - ``overrun``
     - overrun
     - ``out_ready`` low for 12,000 cycles while sub-band 2 hops alone, well
       past the first drop at about 6,200 cycles, then high; low again from
       the first hop of the round over all sub-bands until the last word of the
       case has been taken, about 75,000 cycles in. The ready queue fills up
       (128 frames), and sub-band 5 then overwrites three of its frames, each
       deeper in the queue than the one before
     - frames are never mixed, channel order holds, and ``overrun_drops`` equals
       the expected frames that never arrived (the run fails if none was
       dropped)
   * - ``malformed``
     - malformed
     - as sent; the type 0 header inside its long hop has its reserved bits
       at 0, so the header check keeps it a header, which is ignored
     - frames, ``hops_cut`` and ``words_dropped`` exact
   * - ``config``
     - config
     - as sent
     - frames exact across frequency words of all 64 channels, written before
       the first hop and between two hops of the same sub-band, with the
       noise-only channels exposing small metric changes
   * - ``status_frame``
     - status, with requests of the bench's own
     - four pairs of requests back to back with ``out_ready`` high and the
       egress idle, then five in a row with ``out_ready`` low for 40 cycles;
       last, ``out_ready`` low for 1,000 cycles from the last data word of
       slot 15, while its frames decode and the requests of slot 16 arrive, and
       rising 12 cycles after a request was taken
     - every tag and every drop exact (two of the five, and all requests of the
       hold beyond three); after the hold the held status packet leaves first
       and the next two packets are frames
   * - ``ties``
     - ties
     - as sent
     - frames exact with full-scale tones, tied energies and quiet hops right
       after a cut full-scale hop
   * - ``backpressure``
     - workload
     - ``out_ready`` in random bursts (high 1 to 32 cycles, low 1 to 16), and
       ``in_valid`` low before one word in eight
     - the hold rule under random stalls, and every frame exact
   * - ``reset_epoch``
     - workload, then reset_epoch
     - a 20-cycle reset at data word 200 of the first epoch 3 hop, when every
       frame pointer stands at word 9 of a whole frame in half 0; the case
       after the reset opens every sub-band with epoch 3 and runs to epoch 10
     - frames exact, so the frame that the reset broke must not leave
   * - ``repeat_hops``
     - repeat_hops
     - ``out_ready`` high; the eight sub-bands in turn with epochs 0 to 5, then
       sub-band 7 alone with epochs 6 to 12
     - every frame arrives and the final ``overrun_drops`` is 0
   * - ``read_overwrite``
     - read_overwrite, four passes
     - sub-band 4 alone with ``out_ready`` low, released 200, 110 and 40
       cycles before and 60 cycles after the write that starts frame 2 over
       frame 0 is due for kept-bin index 1
     - as in the overrun run, and each pass must drop a frame
   * - ``queue_full``
     - queue_full
     - ``out_ready`` low from the start until 300 cycles after the last word
       of 17 rounds over the eight sub-bands has been taken
     - as in the overrun run, at least one frame dropped, and the last
       frame of every channel arrives
   * - ``config_order``
     - config_order, twice
     - as sent, then with ``in_valid`` low for 25 ``fe_clk`` cycles after
       every hop header
     - frames exact in both passes
   * - ``current_subband``
     - current_subband
     - ``out_ready`` low from the start, except for the four words of one
       frame during sub-band 7's epoch 2 hop, and high from the first data
       word of its epoch 6 hop
     - frames exact, ``overrun_drops`` 0, and the order of all frames across
       channels: the oldest frames first, then after the release at most three
       held frames, then the eight of sub-band 7, then the rest in completion
       order

Other plusargs are meant for debugging: ``+seed=N`` (back-pressure pattern,
default 1), ``+words=N`` (in the workload, saturated and backpressure runs,
send only the first N words and do not ask for every frame), ``+hold_cycles=N``
(the first hold of the overrun run, default 12,000, and the last hold of the
status_frame run, default 1,000), ``+hold_hops=N`` (the overrun run:
``out_ready`` rises for good once the header of hop N has been taken),
``+lead_cycles=N`` (one read_overwrite pass with that lead),
``+header_gap=N`` (the gap of the second config_order pass, default 25),
``+fe_period_ns=X`` and ``+cases=DIR``.

Frame pointers, ready queue and configuration order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six runs aim at rules of the interface note that the cases above reach only
by chance.

- ``reset_epoch`` checks that a reset clears the frame pointers. Before the
  reset, three rounds of the workload case leave every channel at word 9 of a
  whole frame in half 0. The first hop after it has epoch 3, which points at
  word 9 again, so a pointer kept through the reset would complete a whole
  frame at epoch 5 from words written before the reset. The model lists only
  the frames of epoch 10.
- ``repeat_hops`` checks that no frame is dropped while ``out_ready`` stays
  high. The 64 frames of the sixth round complete within about 4,600 cycles,
  and the decoder needs about 8,400 cycles for them. Sub-band 7 then hops on
  alone and starts frame 2 over its frame 0 with the last word of epoch 10.
  Served in completion order, frame 0 of sub-band 7 would still wait behind
  older frames then, so the run needs the rule that the decoder takes the
  frames of the current sub-band first.
- ``read_overwrite`` aims the overwrite at a frame that the decoder is
  reading. With ``out_ready`` low, frame 0 of channels 32 and 36 waits in the
  egress, and frame 0 of the other six channels and frame 1 of all eight wait
  in the ready queue, frame 0 of channel 33 at its head. The last metric word
  of epoch 10 starts frame 2 in half 0 of each channel, at L_fe(i) after data
  word 511, in the order 33, 37, 34, 38, 35, 39 at 4 and 12 cycles apart. The
  bench predicts data word 511 from the first data word of the hop and the
  ``fe_clk`` period, and releases ``out_ready`` a lead before the write due
  for channel 33.
- ``queue_full`` fills the ready queue. With ``out_ready`` low from the start,
  every channel has both halves waiting at the end of round 15 (128 frames),
  and the last round then removes frame 1 of every channel.
  The frames that wait at the release (frame 2 of every channel) are never
  overwritten, so all of them must leave.
- ``config_order`` checks that the hop which takes a new frequency word
  depends on word order alone. A word for channel 26 follows the epoch 11
  header at once and counts from epoch 12, and a word for channel 29 stands
  right before the epoch 14 header and counts from that hop. Each word moves
  the channel from -300 to 300, more than one tone spacing, and with the word
  and the header swapped the model decodes the two frames with 53 and 33 bit
  errors. The second pass holds ``in_valid`` low for 25 ``fe_clk`` cycles after
  every header, so that a design which took the words at the first data word
  would use the new word a hop early.
- ``current_subband`` makes the decoder take frames of the current sub-band
  from deep in the ready queue. Sub-bands 0 to 4 complete two frames a
  channel and stop short of overwriting them, so 80 frames can wait. While
  sub-band 7 hops with none of its own waiting, one frame is let out and the
  decoder takes the oldest waiting frame in its place. Frame 0 of sub-band 7
  then completes at epoch 5 behind 77 older frames, since the egress holds two
  frames. The port shows the two held frames leave first after the release,
  then the eight frames of sub-band 7 (channels 56, 60, 57, 61, 58, 62, 59, 63),
  then the other 77 in completion order. The bench checks every frame's place
  in this order and prints the depth of the first pick, taken as the older
  frames less those that left before it.

The bench cannot see the decoder read a frame, but the egress shows it. The
decoder starts the head of the queue about 8 cycles after the release, and a
frame that it starts leaves about 259 cycles later (the decoder schedule of
the plan), one every 129 to 133 cycles after that. A frame that is read and
then suppressed costs one such slot with no frame at the egress, while a
frame removed from the queue costs none. The runs give:

.. list-table::
   :header-rows: 1

   * - lead (cycles)
     - first frame after the two held ones
     - frames dropped
     - read while overwritten
   * - 200
     - frame 0 of channel 33 at 267, then frame 1 of channel 32 at 529
     - 5
     - frame 0 of channel 37
   * - 110
     - frame 1 of channel 32 at 525
     - 6
     - frame 0 of channels 33 and 35
   * - 40
     - frame 1 of channel 32 at 396
     - 6
     - frame 0 of channel 33
   * - -60
     - frame 1 of channel 32 at 267
     - 6
     - none, all six removed from the queue

Channels 33 to 35 and 37 to 39 carry noise only, so their decoded bits follow
small metric changes. In the model, frame 0 read with the new word from step
s on decodes to other bits for every s up to 108 (channel 33), 97 (35) and 76
(37), which covers the steps that the passes reach (about 33 and 103 on
channel 33, 5 on 35 and 66 on 37). A frame of a channel with clean data can
decode right with a few overwritten metrics, which is why the read frames
carry noise. Channels 32 and 36 carry clean data, and their frames are never
read at an overwrite.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
     - goal
   * - ``symbol_cycles``
     - ``saturated``
     - the worst hop's window from the first to the 512th data word taken, in
       core cycles rounded, plus one, divided by 128 symbols
     - at most 4.0
   * - ``hop_overhead_cycles``
     - ``saturated``
     - the worst gap between the first data words of two hops, in core cycles,
       less the words between them other than the next header
     - 5 (one header and four flush cycles)
   * - ``frame_latency_cycles``
     - ``single_frame``
     - core cycles from the last data word of the last hop taken at the ingress
       to the last word of the first frame, less L_fe(i) for that frame's
       kept-bin index i (channel number mod 8)
     - at most 270
   * - ``cycles``
     - ``workload``
     - core cycles from the first word taken to the last frame out
     -

The ingress FIFO holds 16 words, so with the FIFO full a word is taken at the
port when the core reads the word 16 places ahead of it. The window of one hop's
data words, seen at the port, therefore runs from the read of the word 16
places before the first data word to the read of data word 496. Back to back,
that window would include the previous hop's four flush cycles and read 4.03.
The 16 fillers before each hop header take one cycle each and move the
previous flush out of the window, which then holds 512 reads (15 fillers, the
header and 496 data words). An ignored header would serve as well for the
figure, but while no hop is open it counts in ``words_dropped`` just as a data
word does, so a FIFO that put a data word in its place would go unnoticed. The figure is thus exactly 4.0 when
the core takes one word every cycle. ``fe_clk`` runs at half the core period
and an eighth of a period out of phase, so the two clocks keep a fixed phase and
every window is a whole number of cycles. The first hop of the run fills the
FIFO and is not counted.

The frame latency is measured at the ports, from the ``fe_clk`` edge that takes
the hop's last data word to the frame's last egress word. The bench subtracts
L_fe(i) of the plan's front-end latency table and the least FIFO crossing of
three cycles (``FRONT_END_LATENCY``), so the figure can only overstate the
latency from the last metric word written. The table was measured in a
simulation that traced the design's internal signals, which this bench never
does, so the figure rests on it.

Running the bench
-----------------

The sign-off command builds the bench with Verilator (``--binary --timing``,
``--x-initial unique``, ``-O1``) and runs every entry of the bench's plusargs
from the project root:

.. code-block:: sh

   signoff run signoff/saimaa_demod.toml --only design,bench

By hand, from the project root:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
       --top-module saimaa_demod_tb -o bench --Mdir build/tb/obj \
       tb/sim_cells.v checks/sim_sram_gate_cell.v rtl/*.v rtl/macros/*.v tb/saimaa_demod_tb.sv
   build/tb/obj/bench +test=workload +period_ns=1.111

The same sources run in the team's four-state simulator (see tools/), which
also checks the rules on unknown values. Icarus Verilog rejects the array
parameter ``FRONT_END_LATENCY``. With that one line written as a function the
bench passes there too, but each run takes about fifty times as long.

The twelve entries take 29 to 30 s of CPU together in Verilator, as the
sign-off command builds the bench, under the 40 s that the bench may use. We
measured them in three passes while other jobs kept the machine busy, and the
table gives the lowest time of each. Before ``current_subband`` joined, the
entries took 22 to 25 s on a quiet machine, so the time of one run can vary by
up to 40% with the load.

.. list-table::
   :header-rows: 1

   * - entry
     - CPU time (s)
   * - ``workload``
     - 1.4
   * - ``saturated``
     - 2.0
   * - ``single_frame``
     - 0.2
   * - ``reset_mid``
     - 2.6
   * - ``reset_short``
     - 0.3
   * - ``fe_late``
     - 0.3
   * - ``overrun,read_overwrite,queue_full``
     - 10.4 (4.6, 1.8 and 3.9 alone)
   * - ``malformed,reset_epoch``
     - 3.1 (0.4 and 2.3 alone), before the two header cases joined the
       entry
   * - ``config,config_order``
     - 1.9 (1.4 and 0.4 alone)
   * - ``status_frame``
     - 0.3
   * - ``ties,current_subband``
     - 2.8 (0.4 and 2.2 alone)
   * - ``backpressure,repeat_hops``
     - 3.0 (1.7 and 1.6 alone)

Header check cases
------------------

From release 2.0 the header check is part of the design, and two cases of the
model test it, both in the entry
``malformed,reset_epoch,header_between,header_inside``. They came with the
header check revisions of release 1.2, whose patched bench is now the bench.

- ``header_between``: every hop header has a reserved bit set and arrives
  while no hop is open, and a configuration word, a status request and an
  ignored header with reserved bits set stand between hops. Every hop opens
  and decodes, and the counters are exact. The case passed on the design
  without the header check too, because nothing changes outside an open hop.
- ``header_inside``: 98 data words with the header bit set, of every type 0
  to 15 and each with a reserved bit set, and 55 more that each hold a single
  reserved bit, are decoded as data and not counted. A configuration word, a
  status request and an ignored header with reserved bits at 0 inside hops
  still act. It failed on the RTL and netlists of release 1.2 (run r10).

The case ``malformed`` was regenerated with the 2.0 model (design review R22).
Its type 0 header before data word 200 of the long hop was 0x00000123, which
the header rule takes as a data word; it is now a type 0 header with reserved
bits at 0, so the case again holds a genuine ignored header inside an open
hop, and its frames and counts are as before.

The twelve entries took 26.0 s of CPU with the new cases (run r10, lowest of
three passes). Not checked: a genuine hop header, configuration word or
status request with a reserved bit upset inside an open hop, which the rule
takes as data by design, and the bench's filler placement, which still counts
every type-1 header word as a hop header (only ``saturated`` and
``config_order`` use it, and their cases hold no such word).

Capture assertions
------------------

With the SRAM clocks gated, a macro that was not enabled keeps its last word,
so a capture of read data one cycle late would take a stale word, which the
decoder may correct and the bench would then not see (design review R21).
Each of the four captures of macro read data (the bank reader, both corner-turn
lanes, the survivor traceback) asserts that its macro's chip enable was high
in the cycle before. ``make capture-assertions`` (``checks/capture_assertions.sh``)
runs ``single_frame`` on the RTL as it stands, which must pass, and then on
four copies, each with one capture moved one cycle later by an edit listed
in ``checks/capture_mutants.txt``; each copy must fail at the line of its
assertion. All four do. The self-test gives it an edit that leaves the capture
in place, which must not count as caught.

Wide derivative
---------------

The derivative ``saimaa_demod_wide`` of release 4.0 keeps the metric words in
four ``fakeram_256x128`` macros instead of eight ``fakeram_256x64``. Macro m
holds bank m in its low half and bank m + 4 in its high half, so one read
serves a decoder step. A word at wp 0 to 7 is written whole, and a word at wp
8 to 15 is merged with the low half of its macro word by a read-modify-write.
Its RTL is the released files with ``rtl/wide/deinterleaver.v`` and
``rtl/wide/sram_256x128.v`` in place of ``rtl/deinterleaver.v`` and
``rtl/sram_256x64.v``, as its design description
``designs/saimaa_demod_wide.json`` lists them. The bench and the cases run on
it unchanged. Every check below takes the file list from that description, so
none of them can fall back to the eight-bank memory.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result (run s23)
   * - bench, coverage and mutants
     - ``signoff run signoff/saimaa_demod_wide.toml --only
       lock,design,bench,coverage,mutants`` (CI item ``wide-ci-signoff``)
     - 16 of 16 bench items, ``frame_latency_cycles`` 267; coverage and
       mutants as below
   * - capture assertions
     - ``make capture-assertions-wide``
     - 3 of 3 moved captures caught
   * - four-state check
     - ``make xprop-wide``
     - 940 samples, none unknown
   * - equivalence
     - ``make GRADE=wide equiv``
     - placed netlist equal to the derivative's RTL, 10 macros compared at
       their pins

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Run s23 ran ``signoff run signoff/saimaa_demod_wide.toml -j 8 --only
coverage,mutants``. Coverage took 76 s and mutants 320 s.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - lines
     - 99.41% (846 of 851)
     - 90%
   * - branches
     - 99.20% (371 of 374)
     - 90%
   * - mutants over all modules
     - 30 of 30 caught (one more proved equivalent, one set aside and
       redrawn)
     - 26 of 30
   * - mutants in control logic
     - 19 of 20 caught
     - 14 of 20

The five lines left uncovered (``rtl/egress.v`` 202 and 203, ``rtl/mixer.v``
245, 246 and 248) are also uncovered on the released RTL in the CI runs of
run s23. No line or branch of ``rtl/wide/`` is uncovered. Over the twelve
entries the merge read and the low-half capture each ran 9,904 times, and
the partner assertion was checked on 8,120 of those merges. The other 1,784 were merges
in frames without the whole flag, as in ``reset_epoch`` and ``malformed``.
The draw took four mutants in the derivative's files, all caught:

- ``u_macro1.we_in`` of ``sram_256x128`` stuck at 0 (``single_frame``)
- ``macro_read[0]`` stuck at 1 (``single_frame``)
- a constant bit inverted in the return of ``merge_phase`` to
  ``MERGE_READ`` after the write (``single_frame``)
- ``ev_overrun`` with ``stream_hit & ~read_dropped`` stuck at 1
  (``single_frame``)

The wrapper ``sram_256x128`` has no procedure or branch, so the line figures
do not count it. We built the coverage bench again with toggle coverage
instead of line coverage, and ran it on ``single_frame``, ``workload`` and
the ``malformed`` entry. These three runs toggled 536 of the wrapper's 538
bits, all but ``scan_en``, which the bench holds at 0.

The second entry of the write queue is loaded in the derivative (17 times in
those three runs), because a merge can hold the head for up to six cycles.
In the released RTL it never is. The mutant that inverts ``~valid1`` in
``rtl/write_queue.v`` survived there in run s02, and the released RTL's CI
run now sets it aside as an unused read, but here ``workload`` catches it.

One mutant survived, as it does on the released RTL in CI: the enable of
the ``words_dropped`` counter's clock gate stuck at 1 (``rtl/egress.v`` line
166). With the gate always open the counter loads its own value, so only the
power changes, and no test at the ports can catch it. It stays a listed miss.

Capture and merge assertions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative adds two assertions in its deinterleaver, and the bank
reader's capture assertion covers the wide read, because the chip enable of
macro m drives ``bank_ce`` m and m + 4. ``make capture-assertions-wide`` runs
``single_frame`` on the derivative's RTL, which must pass, and then on one
copy for each edit of ``checks/capture_mutants_wide.txt``. Each copy must
fail at the line of its assertion.

.. list-table::
   :header-rows: 1

   * - assertion
     - what it holds
     - edit
     - seen to fail (run s23)
   * - ``assert ($past(merge_read) && $past(macro_ce[head_macro]))``
     - the low half is captured in the cycle after the merge read, with the
       macro's chip enable high
     - ``low_capture`` taken from a register of ``merge_capture``, one cycle
       later
     - 80 times, ``single_frame`` fails
   * - ``assert ((row_position > partner_wp) && ...)``
     - while the frame's whole flag is set, the partner word wp - 8 was
       requested before the merged word and does not wait behind the head
     - ``head_merge`` inverted, so merges fall on wp 0 to 7, ahead of their
       partners' writes
     - 64 times, ``single_frame`` fails
   * - ``assert ($past(bank_ce[bank]))`` in ``rtl/bank_reader.v``
     - the wide read is captured in the cycle after the macro's chip enable
       was high
     - the released edit, capture taken from ``sram_valid`` one cycle later
     - 16 times, ``single_frame`` fails

The capture script with a wide edit that leaves the merge where it is
reports 0 of 1 caught and fails, and it refuses an edit of a file that is
not in the level's list. The four-state check fails on a design description
whose only file is the stand-in top without a status reset.

Equivalence and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and the equivalence proof read the derivative's SRAM list from
``SRAM_MACROS``, which the Makefile sets for ``GRADE=wide``. In run s23 the
synthesized and the placed netlists were each proved equal to the
derivative's RTL in 30 s on four threads, and ``make GRADE=wide equiv``
passed in CI from a clean clone. Without the list the reference cannot be
built, because ``fakeram_256x128`` is unknown, and the synthesized netlist
held to the released RTL gives no proof (a ``fakeram_256x64`` with no
partner). The scan shift check takes the macro models from ``rtl/macros/``,
the wide one among them. On the placed netlist of run s23 and on the
routed netlist of run r19 it shifted through all 16 chains (9,510 flops, the
longest 597). It fails to elaborate with the 256x64 model in place of the
256x128.

CI runs the derivative's items ``wide-ci-signoff``, ``xprop-wide``,
``capture-assertions-wide``, ``wide-synth``, ``wide-place``, ``wide-equiv``,
``check-wide-floorplan`` and ``wide-early``. With the items in four lanes
side by side, all 24 passed in 12.6 minutes on a shared machine (run s23),
where one after another they had taken 29.5.

Not checked on the derivative:

- The second half of the partner assertion, a partner that waits behind the
  head, is never seen to fail. Words are queued in the order requested, and
  no single edit that we found puts the partner behind its merge.
- The first half is implied by the assertion's own condition for a merge at
  wp 8 to 15, so it fails only when merges fall on the wrong wp.
- The capture and merge edits run on ``single_frame`` only.
- The other finished-layout checks of ``make GRADE=wide checks`` were not
  run with these checks.

What is not checked
-------------------

- ``frame_latency_cycles`` rests on the plan's front-end latency table. A
  front end slower than the table would be counted against the decoder, and a
  faster one would go unnoticed.
- Metric words are not seen at the ports. A metric error shows only through the
  decoded bits, and on a clean channel the decoder can correct it. Small metric
  differences show only on the channels without clean data: the noise-only
  channels of config, the silent and faint hops of ties, and the mixed frames
  of malformed. Even there a changed metric need not change the decoded bits.
- The order of frames of different channels is checked only in the
  ``current_subband`` run, although the interface note fixes it everywhere.
- The decoder takes a frame of the current sub-band from far behind the head
  only in ``current_subband``, at 77 places, with the two held frames that
  this design shows. A design that held another number would move that
  depth.
- Counter fields of status packets in mid-run are checked only within bounds.
  Only the final packet is exact.
- A request that arrived while two others were unanswered may be missing in
  every run but ``status_frame``. A request that arrives in the cycle in which
  a waiting one leaves, with two waiting, is not placed on purpose.
- Back-to-back hops without ignored headers give no figure, because their
  window includes the flush of the previous hop.
- The clocks have fixed periods, with no jitter or drift, and the saturated run
  uses one fixed phase.
- The reset bounds on ``in_ready`` carry one cycle of margin on each clock, so
  the exact edge at which ``in_ready`` falls or rises is not checked. Words taken
  between the fall of ``core_rst_n`` and the fall of ``in_ready`` are ignored
  headers, so a design that kept them would show only as ``words_dropped`` off
  by that many.
- ``fe_clk`` stops only at the two points of ``fe_late``, and reset comes only
  at the points chosen in the four reset runs.
- The FIFO latency of four to five cycles and the flush length are not checked
  apart from the two throughput figures.
- ``BINS_PER_SUBBAND`` is tested at its default of 8 only, so configuration
  words for a channel number of 8B or more are never sent.
- Counters never reach their limit of 0xFFFF, and ``frames_sent`` and
  ``config_writes`` never wrap.
- The stall bounds of the interface (2,100 cycles with one sub-band and 14,600
  with the eight in turn, at B = 8 and 900 MHz) are derived in the plan and
  not measured by the testbench.
- Frames leave the ready queue by overrun from the head and from three other
  depths only (about 40, 96 and 111 frames behind the head in the overrun
  run), so the removal match of most entries is seen only to miss. The
  queue_full run fills the queue and then removes 64 frames from it, but each
  within eight entries of the head.
- The read of a frame that its overwrite meets is seen only through the
  egress timing above. The write times rest on the plan's front-end latency
  table and on a FIFO crossing of three cycles, and the release on the decoder
  start that the bench infers, so the passes bracket the window rather than
  hit a chosen read step.
- The second entry of the metric-word write queue is never loaded while the
  first waits, and no run can make it so. Metric words come at least four
  cycles apart (one symbol every four cycles), and a word waits at most two
  cycles for its bank.
- The clock-gate enable of the ``words_dropped`` counter is not seen at the
  ports. With the gate always open the counter loads its own value, so only the
  power changes.
- The rule that no decoder step reads one bank twice cannot be seen at the ports
  and is left to assertions in the design.
- ``scan_en`` and ``scan_in`` are held at 0, so shift mode is not simulated
  here.
- The RTL's assertions in the deinterleaver fire from an all-ones start,
  before the first reset has acted. The sign-off command's gate simulations
  from random and all-ones starts run on netlists, which carry no
  assertions; from zero and random starts every run passes on the RTL too.
