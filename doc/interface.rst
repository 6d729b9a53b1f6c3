Saimaa-DEMOD interface
======================

Saimaa-DEMOD takes dehopped hop blocks of complex samples on its west port,
demodulates the 8-ary FSK of every user channel in the hop's sub-band, decodes
each channel's frames with a rate-1/2, K=7 Viterbi decoder and sends the decoded
frames east to the payload router. This note gives what is seen at the ports and
the arithmetic that the reference model and the RTL share bit for bit. The
floorplan, clocking and budgets are in the plan.

All cycle counts are ``core_clk`` cycles unless stated. ``>>>`` is an arithmetic
shift right (floor division by a power of two). Signed values are two's
complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset, active low
   * - ``fe_clk``
     - in
     - 1
     -
     - ingress clock from the channelizer, 800 MHz, asynchronous to ``core_clk``
   * - ``in_valid``
     - in
     - 1
     - ``fe_clk``
     - ingress word valid
   * - ``in_hdr``
     - in
     - 1
     - ``fe_clk``
     - the word is a header word
   * - ``in_data``
     - in
     - 32
     - ``fe_clk``
     - two samples, or a header word
   * - ``in_ready``
     - out
     - 1
     - ``fe_clk``
     - the FIFO can take a word
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - egress word valid
   * - ``out_last``
     - out
     - 1
     - ``core_clk``
     - last word of a frame or status packet
   * - ``out_status``
     - out
     - 1
     - ``core_clk``
     - the word belongs to a status packet
   * - ``out_data``
     - out
     - 32
     - ``core_clk``
     - egress data
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - the router takes the word
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs, chain 15 on ``fe_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

A word moves on a port at a rising clock edge where both valid and ready are
high. ``out_valid``, ``out_last``, ``out_status`` and ``out_data`` hold their
values while ``out_valid`` is high and ``out_ready`` is low. ``in_ready`` may
fall while ``in_valid`` is high, and the word is then not taken. ``in_valid``
may fall before its word is taken.

Ingress words
-------------

A data word (``in_hdr`` = 0) holds two consecutive complex samples:
``in_data[7:0]`` is I0, ``[15:8]`` Q0, ``[23:16]`` I1 and ``[31:24]`` Q1, each
signed 8 bits. Sample 0 is the earlier one.

A header word (``in_hdr`` = 1) has its type in ``in_data[31:28]``. Bits not
listed are reserved and should be 0.

.. list-table::
   :header-rows: 1

   * - type
     - word
     - fields
     - reserved bits
   * - 1
     - hop header
     - ``[27:25]`` sub-band, ``[24:21]`` frame epoch, ``[15:0]`` hop number
     - ``[20:16]``
   * - 2
     - configuration
     - ``[21:16]`` channel, ``[11:0]`` frequency word (signed)
     - ``[27:22]``, ``[15:12]``
   * - 3
     - status request
     - ``[15:0]`` tag
     - ``[27:16]``
   * - others
     - ignored
     - dropped and counted in ``words_dropped``
     - ``[27:0]``

While no hop is open, reserved bits are ignored. Inside an open hop (see Hop
framing), a header word with any reserved bit set is taken as a data word: its
32 bits are the hop's next two samples, and it counts toward the hop's 512 data
words. Such a word is most likely a data word whose header bit was upset in
the FIFO, so this keeps the hop aligned. No counter counts it.

Hop framing
~~~~~~~~~~~

A hop header opens a hop of its sub-band. The next 512 data words are the hop's
samples (1024 samples, 16 FSK symbols for every channel of the sub-band), and
the hop is open from its header until its 512th data word or until a hop header
cuts it. Configuration words, status requests and ignored headers with their
reserved bits at 0 may stand anywhere, inside a hop too, and are not counted as
data words. A header word with a reserved bit set is a data word while a hop is
open (see Ingress words), so a hop header with a reserved bit set opens a hop
only while none is open, and never cuts one.

- After the 512th data word the hop is complete, and the filter is flushed with
  one block of eight zero samples.
- A hop header that arrives before the open hop has 512 data words cuts that hop
  short (``hops_cut`` counts it). The cut hop is not flushed. Only its complete
  two-symbol blocks (see corner turn below) give metrics, and the metric words
  that are complete when the cut hop ends are written. The rest of the cut hop is
  discarded.
- Data words while no hop is open (after reset until the first hop header, or
  after the 512th word of a hop) are dropped and counted in ``words_dropped``.

The hop number is reported in status packets and has no other use.

Channels
~~~~~~~~

The filter bank splits a sub-band into eight bins. ``BINS_PER_SUBBAND`` (B, 6 to
8, default 8) sets how many are kept as user channels:

.. list-table::
   :header-rows: 1

   * - B
     - bins kept, in channel order
   * - 8
     - 0, 1, 2, 3, 4, 5, 6, 7
   * - 7
     - 0, 1, 2, 3, 5, 6, 7
   * - 6
     - 0, 1, 2, 5, 6, 7

The channel number of kept bin index i (its place in that list) in sub-band s is
``c = s * B + i``, from 0 to 8B-1. A configuration word for a channel number of
8B or more is dropped and counted in ``words_dropped``.

Configuration
~~~~~~~~~~~~~

Each channel has a 12-bit signed frequency word F, 0 after reset. A
configuration word writes a pending copy. When a hop header of the channel's
sub-band is parsed, the pending words of that sub-band's channels become the
words that the hop's samples use. So a write takes effect from the first hop of
its sub-band whose header follows the configuration word on the ingress port,
and samples of earlier hops, still in the pipeline, keep the old word. Two
writes to one channel before that header leave the later one.

Status requests
~~~~~~~~~~~~~~~

A status request makes the egress send one status packet of four words with
``out_status`` high and ``out_last`` on the fourth. Requests wait in order; at
most two can wait, and a third arriving while two wait is dropped and counted
in ``words_dropped``.

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:16
     - bits 15:0
   * - 0
     - hop number of the last hop header
     - the request's tag
   * - 1
     - ``frames_sent[31:16]``
     - ``frames_sent[15:0]``
   * - 2
     - ``overrun_drops``
     - ``hops_cut``
   * - 3
     - ``words_dropped``
     - ``config_writes``

``frames_sent`` counts frames whose last word has left, and ``config_writes``
counts accepted configuration words; both wrap. ``overrun_drops``, ``hops_cut``
and ``words_dropped`` stop at 0xFFFF. All counters are cleared by reset only.
The values are those of the cycle in which the egress takes word 0: the first
cycle in which the previous packet's last word is shown with ``out_valid``
high, or later if the request comes later or a frame goes first. It does not
wait for ``out_ready``. The request stops waiting in that cycle, and
``frames_sent`` there counts the frames whose last word left before it.

Egress words
------------

A decoded frame of channel c with data bits d[0] to d[121] leaves as four words
with ``out_status`` low and ``out_last`` on word 3:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - ``[31:26]`` channel c, ``[25:0]`` d[25:0]
   * - 1
     - d[57:26]
   * - 2
     - d[89:58]
   * - 3
     - d[121:90]

Bit d[i] sits at bit ``i - 32k + 6`` of word k for k > 0, and at bit i of word 0.

Frames and status packets are never interleaved. The egress picks the next
packet in the first cycle in which the previous packet's last word is shown with
``out_valid`` high, without waiting for ``out_ready``, or later when nothing is
waiting then; if a frame that the decoder has finished and a status request are
both waiting at that moment, the frame goes first. Frames leave in the order in
which the decoder takes them from the ready queue (see Frames and
deinterleaving), so the frames of one channel leave in the order in which they
completed.

Signal processing
-----------------

Polyphase filter
~~~~~~~~~~~~~~~~

The samples of a hop are x[n], n = 0 to 1023, with x[n] = 0 for n < 0 (the
history is cleared at every hop) and for the flush block (n = 1024 to 1031). The
32-tap prototype h[l], l = 0 to 31, is symmetric and signed 10 bits:

.. code-block:: text

   h[0..15]  =  0  -2  -6 -14 -24 -30 -29 -14  20  74 149 237 328 412 476 511
   h[16..31] = 511 476 412 328 237 149  74  20 -14 -29 -30 -24 -14  -6  -2   0

It is a Hann-windowed sinc with its cutoff at half the bin spacing, scaled to a
peak of 511. Block m (m = 0 to 128 for a complete hop) gives eight branch
outputs, for I and Q alike:

.. code-block:: text

   s_j[m] = ( sum over t = 0..3 of h[8t + j] * x[8(m - t) + 7 - j] ) >>> 6,   j = 0..7

s_j fits 12 signed bits for any input. The filter's group delay D is one block.

Bank FFT
~~~~~~~~

The eight branch outputs go through the 8-point transform DIF8 below, and the
bins are ``X_k[m] = DIF8(s[m])_k >>> 2`` (I and Q alike), signed 14 bits. Bin k
holds the channel centred at -k/8 cycles per input sample.

DIF8 is the radix-2 decimation-in-frequency 8-point DFT with the kernel
exp(-j 2 pi nk / 8), computed exactly in integers except for the twiddle
products below. For complex values written (p, q) = p + jq:

.. code-block:: text

   stage 1, i = 0..3:
     a[i]   = x[i] + x[i+4]
     a[i+4] = T_i(x[i] - x[i+4])
       T_0(p, q) = (p, q)
       T_1(p, q) = (((p + q) * 181) >>> 8, ((q - p) * 181) >>> 8)
       T_2(p, q) = (q, -p)
       T_3(p, q) = (((q - p) * 181) >>> 8, ((-p - q) * 181) >>> 8)
   stage 2, g = 0, 4 and i = 0, 1:
     b[g+i]   = a[g+i] + a[g+i+2]
     b[g+i+2] = a[g+i] - a[g+i+2]         for i = 0
              = T_2(a[g+i] - a[g+i+2])    for i = 1
   stage 3, g = 0, 2, 4, 6:
     c[g]   = b[g] + b[g+1]
     c[g+1] = b[g] - b[g+1]
   output:
     DIF8(x)_k = c[r(k)],  r = (0, 4, 2, 6, 1, 5, 3, 7)

Mixer
~~~~~

Each channel's samples are rotated by its frequency word. The phase restarts at
every hop: for block m of a hop, ``phi = (F * m) mod 4096`` and the table index
is ``phi[11:6]``. The table holds ``C[i] = round(127 cos(2 pi i / 64))`` and
``S[i] = round(127 sin(2 pi i / 64))``. For bin value X = (XI, XQ):

.. code-block:: text

   yI = sat((XI * C + XQ * S) >>> 6)
   yQ = sat((XQ * C - XI * S) >>> 6)

sat() limits a value to signed 14 bits (-8192 to 8191). The gain of 4 puts a
full-scale tone near the top of the tone FFT's word, so that its overflow
scaling acts on strong signals. A single full-scale tone stays below
saturation. Bins that are not kept are not mixed.

Corner turn and symbol windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol j (0 to 15) of a channel is the eight mixer outputs of blocks m = 8j + 1
to 8j + 8. Block 0 of every hop is discarded, because the filter's group delay
is one block. The corner turn collects two symbols (blocks 16b + 1 to 16b + 16,
b = 0 to 7) of four channels per lane before it reads them out channel by
channel. Only complete two-symbol blocks are read, so a complete hop gives all
16 symbols and a hop cut after n data words gives the two-symbol blocks b with
16b + 16 <= floor(n / 4) - 1.

Tone FFT
~~~~~~~~

The eight samples y[0] to y[7] of a symbol (y[0] from block 8j + 1) go through
DIF8 with overflow-driven scaling. After each stage, if any real or imaginary
part of the stage's eight outputs lies outside -8192 to 8191, all eight outputs
of that stage are shifted right by one (``>>> 1``) before the next stage, or
before the output after stage 3:

.. code-block:: text

   a  = stage1(y);  a' = a >>> f1,  f1 = 1 if any part of a  is outside [-8192, 8191], else 0
   b  = stage2(a'); b' = b >>> f2,  f2 likewise for b
   c  = stage3(b'); c' = c >>> f3,  f3 likewise for c
   tone_q = c'[r(q)],  q = 0..7

The common exponent f1 + f2 + f3 does not change the ranks and is dropped. The
tone parts fit 16 signed bits. Tone q is at +q/8 cycles per channel sample,
and terminals send it at +q/64 cycles per input sample from the channel centre
for q = 0 to 3 and at (q - 8)/64 for q = 4 to 7. Tone 4, at -4/64, lies on the
prototype's cutoff, half the bin spacing from the centre, where the filter
passes it at about -6.1 dB (tone 3 at about -2.7 dB), and the next channel
receives it on its own tone 4 at the same level. Tones placed at +q/64 for
every q fall outside the passband for q > 4, and the next channel's tones land
on the same bins.

Tone energy and ranks
~~~~~~~~~~~~~~~~~~~~~

``E_q = tone_q.re^2 + tone_q.im^2`` (unsigned, 29 bits). Each tone gets a rank
from 0 (smallest energy) to 7 (largest); of two equal energies the higher tone
index ranks higher:

.. code-block:: text

   rank_q = #{p : E_p < E_q} + #{p < q : E_p = E_q}

Tone q carries the three code bits (q[2], q[1], q[0]), in that order. The metric
of bit i is the best rank among the tones whose bit i is 1, minus the best rank
among those whose bit i is 0:

.. code-block:: text

   M_i = max{rank_q : q[i] = 1} - max{rank_q : q[i] = 0}      (-7 to +7, signed 4 bits)

A symbol gives its three metrics in the order M_2, M_1, M_0. A positive metric
favours a 1. This is the rank-listing soft decision of the Fault Tolerant
Spaceborne Computer Study, Preprocessor Design, section 5.1.2.4, with the ranks
combined per bit.

Metric words
~~~~~~~~~~~~

The metrics of each channel are numbered in arrival order within the hop (n = 0
to 47, three per symbol) and packed 16 to a 64-bit word, metric n in nibble
``n mod 16`` (bits ``4(n mod 16) + 3`` down to ``4(n mod 16)``). A hop gives
three words per channel. A word that is incomplete when its hop ends is
discarded.

Frames and deinterleaving
-------------------------

A frame is 256 metrics, 16 metric words. Each channel has a frame pointer: the
word position wp (0 to 15) of the next word, the frame half h (0 or 1) that the
frame is written to, a flag that the frame in progress is whole, and the number
of words that the channel's current hop has written. After reset wp = 0, h = 0,
the flag is set and the count is 3.

- Hop start. The frame epoch e of a hop header sets the expected position
  ``(3 * e) mod 16`` of the first word of the hop for every channel of the
  sub-band. A channel's pointer meets the hop start with its first metric of
  the hop. A hop that gives the channel no complete two-symbol block (one cut
  before its 68th data word) leaves wp, h, the flag, the count and the current
  sub-band as they were. If a channel's wp differs, or its previous hop wrote
  fewer than three words (a cut hop), wp takes the expected value, and the
  flag is set only if that value is 0. The count then restarts at 0. A stream
  of hops with epochs 0, 1, 2, ... 15, 0, ... keeps the frames aligned, three
  frames in 16 hops. A cut hop that gave the channel metrics always breaks the
  frame in progress, even where a later epoch happens to match wp, because the
  words that it left out belong to another part of the sent stream.
- Word write. A metric word of channel c goes to frame half h at position wp:
  metric position ``p = 16 * wp + nibble`` is stored in bank ``p[7:5]``, word
  address ``{c, h, p[4]}``, nibble ``p[3:0]``. If the frame in half h of channel c
  is waiting in the ready queue, it is removed from the queue; if it is being
  read by the decoder, its decoded output is suppressed. Either counts one
  ``overrun_drops``. A frame is being read from the cycle in which the decoder
  starts it up to the cycle before its last pair of reads; a word that meets
  the last pair of reads, or comes later, leaves the frame whole, because the
  reads of that cycle still return the old data.
- Frame complete. After the word at wp = 15: if the flag is set, the frame
  (c, h) joins the ready queue and h toggles; otherwise h is kept. wp returns to
  0 and the flag is set.

The ready queue holds up to two frames a channel, one a half. The decoder takes
the oldest waiting frame of the current sub-band, if there is one, and otherwise
the oldest waiting frame. The current sub-band is that of the last channel
whose pointer met a hop start. Only the current sub-band's channels write
words, so its frames are the ones that an overwrite can reach.

The decoder reads trellis input k (0 to 255) of a frame from metric position
``q = alpha * k`` in GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and alpha = x^7 (0x80). This is the address shuffling by primitive
roots of the Fault Tolerant Spaceborne Computer Study, Preprocessor Design,
section 4.2.1, with one fixed alpha. Step s (0 to 127) takes inputs k = 2s and
2s + 1, whose positions differ by alpha, so the two reads always fall on banks
b and b XOR 4 at the same word address and nibble. A transmitter interleaves
with the inverse: the coded bit k of a frame is sent at position alpha * k.

Convolutional code and decoding
-------------------------------

A frame carries 122 data bits d[0] to d[121] and six zero tail bits, which the
encoder takes as u[0] to u[127] starting from state 0. The encoder state after
step t is ``n = {u[t], u[t-1], ..., u[t-5]}`` (u[t] in bit 5). Step t sends two
code bits from ``r = {n, u[t-6]}`` (7 bits, u[t] in bit 6):

.. code-block:: text

   c0 = parity(r & 7'b1111001)    generator 171 (octal)
   c1 = parity(r & 7'b1011011)    generator 133 (octal)

Coded bit 2t is c0 of step t and coded bit 2t + 1 is c1.

The decoder computes, for every step t and state n, a path metric PM that is
the least sum of branch costs:

.. code-block:: text

   cost(e, M) = 7 - M if the expected bit e is 1, 7 + M if it is 0
   bm(n, x)   = cost(c0, M[2t]) + cost(c1, M[2t+1])   with r = {n, x}
   PM_0(0) = 0, PM_0(n) = 256 for n != 0
   PM_t+1(n) = min(PM_t(p0) + bm(n, 0), PM_t(p1) + bm(n, 1)),  px = {n[4:0], x}
   D_t(n)    = 1 if the x = 1 sum is strictly smaller, else 0

M[k] is the metric read for trellis input k. Traceback starts from state 0 after
step 127: for t = 127 down to 6, x = D_t(n), ``d[t - 6] = x`` and
``n = {n[4:0], x}``. The RTL keeps path metrics modulo 2^10; every pair that it
compares differs by less than 512, so its decisions equal those of the exact
sums above.

Throughput and latency
----------------------

- The datapath takes one data word a cycle, which is one FSK symbol every 4
  cycles, through every hop. A hop also takes one cycle for its header and four
  for the flush. Configuration and status words take one cycle each.
- The decoder takes one trellis step a cycle. From the write of a frame's last
  metric word to the last egress word of that frame takes at most 270 cycles
  when the decoder and the egress are idle and ``out_ready`` is high.
- The front end, from the hop's last data word leaving the ingress FIFO to the
  write of the last metric word of each channel of that hop, takes a fixed
  number of cycles L_fe(i) for the channel's kept-bin index i; the values are
  in the plan. The metric words of every two-symbol block are written in
  kept-bin index order 0, 4, 1, 5, 2, 6, 3, 7, leaving out the indices that B
  does not keep, and frames that complete together join the ready queue in
  that order.

Back-pressure and overrun
-------------------------

The front end never waits for the decoder. The decoder starts a frame only when
the egress has room for it, so ``out_ready`` held low stops the decoder and
frames gather in the ready queue. A frame is lost only by the overrun rule
above, when its channel starts to overwrite it, and it is never sent mixed with
another. While ``out_ready`` stays high no frame is dropped, whatever the order
of the hops, as long as the ingress keeps to its stated rate. The plan derives
this bound.

A stall of ``out_ready`` of at most the cycles below, starting at any time,
drops no frame. The figures hold for a stream at the full ingress rate (a word
at every ``fe_clk`` edge) in which one sub-band hops continuously with epochs
0, 1, 2, ..., or the eight sub-bands hop in turn, each with its own epochs from
0, with configuration words and status requests anywhere. They hold for the
wide-macro derivative too, and the plan derives them.

.. list-table::
   :header-rows: 1

   * - B
     - one sub-band, 900 MHz
     - one sub-band, 1 GHz
     - eight in turn, 900 MHz
     - eight in turn, 1 GHz
   * - 8
     - 2,100
     - 2,500
     - 14,600
     - 17,200
   * - 7
     - 2,300
     - 2,600
     - 15,700
     - 18,300
   * - 6
     - 2,400
     - 2,800
     - 16,800
     - 19,400

FIFO
----

The ingress FIFO holds 16 words. ``in_ready`` is low when the FIFO is full, as
seen from the ``fe_clk`` side, and while the FIFO is in reset. A word written on
the ``fe_clk`` side can be read by the core side four to five ``core_clk``
cycles later. The core side reads one word a cycle while words are there.

Reset
-----

``core_rst_n`` is the only reset. It is sampled by ``core_clk`` and must be low
for at least ten ``core_clk`` cycles, so that ``in_ready`` is low before it
rises. ``in_ready`` falls at most two ``core_clk`` and three ``fe_clk`` periods
after the first ``core_clk`` edge that samples ``core_rst_n`` low (the second
input register and the request register, then two synchronizer stages and the
``in_ready`` register): 5.97 ns at 900 MHz and 5.75 ns at 1 GHz. A reset of
seven cycles, 6.67 ns and 6.0 ns from that edge to its last low sample, would
just cover the path, and ten leave three cycles for synchronizer resolution
and clock skew.

``fe_clk`` must run while ``core_rst_n`` is low and for 24 ``fe_clk`` cycles
(30 ns) after it rises, because the ``fe_clk`` side is reset by a request from
the core side and answers with an echo of the request's phase. The handshake
ends and ``in_ready`` rises at most 11 ``core_clk`` and 12 ``fe_clk`` periods
after ``core_rst_n`` rises, 27.2 ns at 900 MHz and 26.0 ns at 1 GHz: two
``core_clk`` periods until the reset is released inside, three round trips of
the phase bit of at most three periods of each clock, and three ``fe_clk``
periods for the request's fall. A new reset must not start before those 24
``fe_clk`` cycles have passed. A request that is dropped and raised again
within the handshake can reach the ``fe_clk`` side as a short low pulse, which
raises ``in_ready`` for a few cycles and then clears the words taken.

- The ``core_clk`` side returns every register to its reset value: no hop open,
  frame pointers as above, ready queue empty, decoder idle, egress empty,
  pending frequency words, the hop number and counters 0. SRAM contents are
  kept but never used before they are written again.
- The core side raises the reset request at once, with a request phase bit
  that differs from the phase that the ``fe_clk`` side last echoed. While the
  ``fe_clk`` side sees the request it holds its pointers at zero and
  ``in_ready`` low, and one ``fe_clk`` cycle later echoes the phase bit. After the
  reset the core side inverts its phase bit at each of the first two matches
  of echo and phase, drops the request at the third, and only then reads the
  FIFO. The ``fe_clk`` side raises ``in_ready`` when it sees the request
  fall.
- While the core reset lasts the phase bit keeps away from the echo, so an
  echo left from an earlier request cannot end the handshake. An ``fe_clk``
  side that starts from a random state can answer at its first two edges
  without having seen the request, which the three matches allow for.
- While the reset is active no port accepts a transfer: ``in_ready`` is low
  (from the ``fe_clk`` edge after the request arrives) and ``out_valid`` is low
  from the second ``core_clk`` edge after ``core_rst_n`` falls. A frame or status
  packet that was leaving is cut off.
- If ``fe_clk`` starts late, the core side keeps requesting until it runs, and
  ``in_ready`` is undefined until the first ``fe_clk`` edge that sees the
  request.
- ``in_valid`` may be high while ``in_ready`` is low. Words in the FIFO when
  the reset starts are lost, and so are words taken after ``core_rst_n`` falls
  and before ``in_ready`` falls, or after a late ``fe_clk`` start before
  ``in_ready`` has been low. After the reset the first word moves on each port
  at the first edge at which its valid and ready are both high.

Wide-macro derivative
---------------------

The derivative ``saimaa_demod_wide`` has the same ports, packets, function,
clocks, modes and throughput. Only its deinterleaver memory differs: four
256x128 macros in place of the eight 256x64 banks. Macro m (0 to 3) holds bank
m in bits 63:0 (the low half) and bank m + 4 in bits 127:64 (the high half),
both at word address ``{c, h, p[4]}``. Step s of the decoder reads macro
``b[1:0]`` once, where b is the bank of input 2s, and takes nibble ``q[3:0]``
from each half. The macros have no write mask, so a metric word is written as
follows:

.. list-table::
   :header-rows: 1

   * - word position
     - half
     - write
   * - wp 0 to 7
     - low
     - the whole macro word, in the first cycle at the head of the write queue
       in which the decoder does not read that macro
   * - wp 8 to 15
     - high
     - read-modify-write: the macro is read in the first such free cycle, the
       low half is captured in the next cycle, and the word is written with
       that low half in the next free cycle after the capture

A whole write also overwrites the high half at its address. That half holds
either the same frame's word wp + 8, which is written later, or a word of an
older frame of the same channel and half, which the overrun check of the
writing word has already removed from the ready queue or marked for the decoder
to drop.

While the frame's flag is set, its words are written in order from wp 0, so the
low half that a merge reads is the same frame's word wp - 8, written at least
seven words of the channel earlier. A frame entered at wp 8 or later (an epoch
jump after a reset or a cut hop) has no such word. Its merges take whatever the
low half holds, which after a reset is undefined, and because its flag is clear
it never joins the ready queue and is never read.

Write queue
~~~~~~~~~~~

The queue holds two words and writes them in arrival order. The two lanes of
the front end deliver words in pairs, the second four cycles after the first,
and the pairs are at least 16 cycles apart (one corner-turn channel slot). The
decoder reads a macro for at most two cycles in a row. A whole word therefore
leaves the head at most two cycles after it arrives there, and a merge at most
six (two for the read, one for the capture, two more for the write). The second
word of a pair reaches the head at most seven cycles after the first and leaves
it by cycle 13, before the next pair. The second entry is loaded only while the
first waits, and a third word never meets a full queue. Nothing stalls the front
end or the decoder, and the write queue asserts that no word arrives while both
entries are full. In the ``workload`` run, whole words were written one to three
cycles after their arrival and merges three to seven.

Overrun and frame timing
~~~~~~~~~~~~~~~~~~~~~~~~

- The overrun check is taken, as in the released levels, in the word's first
  cycle at the head of the queue. That is at or before the word's merge read and
  its write, so the "being read" window of section Frames and deinterleaving
  stays as it is. A word that meets the last pair of reads, or comes later,
  still leaves the frame whole, because every read of the frame has been issued
  by the time the word is written.
- A frame joins the ready queue when its word at wp = 15, which is always a
  merge, is written.
- The front-end latency of the derivative adds two cycles for a channel whose
  last word of the hop is a merge, because the read and the capture come first:

  .. list-table::
     :header-rows: 1

     * - kept-bin index i
       - L_fe(i), last word at wp 0 to 7
       - L_fe(i), last word at wp 8 to 15
     * - 0 to 3 (lane A)
       - 46 + 16 i
       - 48 + 16 i
     * - 4 to 7 (lane B)
       - 50 + 16 (i - 4)
       - 52 + 16 (i - 4)

- The 270-cycle frame latency is measured against the released levels' table,
  so the derivative's two cycles count against it. The testbench measured 266
  to 267 cycles on the derivative's RTL.
- Each capture of SRAM read data, the low half of a merge and the decoder's
  wide read alike, is taken in the cycle after its macro's chip enable was
  high, because a macro that was not enabled keeps its last output.
