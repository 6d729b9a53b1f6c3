Reference model
===============

The reference model is a Python 3.11 program that follows the arithmetic of
the Saimaa-DEMOD interface note bit for bit, from the ingress words to the
metric words and the egress frames. It uses the standard library only, so CI
needs no packages. A transmitter beside it turns random data into clean hop
blocks, and a generator uses the two to write the testbench cases.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/saimaa_model.py``
     - the receiver, one function or class a stage
   * - ``model/transmitter.py``
     - encoder, interleaver, channel bit streams and tone synthesis
   * - ``model/generate.py``
     - the cases in ``tests/cases``
   * - ``model/test_model.py``
     - the model's own checks

Running
-------

.. code-block:: text

   python3 model/test_model.py
   python3 model/generate.py [--output DIR] [CASE ...]

The checks end with a line ``N passed, M failed`` and exit with status 1 on
any failure. They take about 6 s. The generator writes every case in about
40 s. Its seeds are fixed and its output is the same under Python 3.11 and
3.13. It exits with status 1 if a channel that carries clean data does not
decode to its own bits.

Receiver
--------

``receive(words)`` takes ingress words with ``in_hdr`` in bit 32 and returns
the decoded frames, the status counters, the bit metrics of every symbol and
the metric words in the order in which they are written.

.. list-table::
   :header-rows: 1

   * - stage
     - function
     - section of the interface note
   * - hop framing, pending frequency words, counters
     - ``frame_hops``
     - Ingress words
   * - polyphase filter, flush block
     - ``polyphase_filter``
     - Polyphase filter
   * - bank FFT
     - ``dif8``, ``bank_fft``
     - Bank FFT
   * - mixer
     - ``mix``
     - Mixer
   * - symbol windows, complete two-symbol blocks
     - ``symbol_pairs``, ``symbol_window``
     - Corner turn and symbol windows
   * - tone FFT with stage scaling
     - ``tone_fft``
     - Tone FFT
   * - energies, ranks, metrics
     - ``energies``, ``ranks``, ``bit_metrics``
     - Tone energy and ranks
   * - metric words
     - ``hop_metric_words``
     - Metric words
   * - frame pointers, banks, shuffled reads
     - ``Deinterleaver``
     - Frames and deinterleaving
   * - decoder
     - ``viterbi``
     - Convolutional code and decoding
   * - egress words
     - ``frame_words``
     - Egress words

The model decodes every whole frame as soon as its last word is written, as
the design does when ``out_ready`` stays high. Within a hop the words complete
in the order in which the corner turn reads them: by two-symbol block, then
slot, then symbol, with lane A before lane B. The frames of sub-band s that
complete in one hop therefore come as channels 8s, 8s + 4, 8s + 1, 8s + 5 and
so on. The order between channels depends on the pipeline, so the testbench
compares frames channel by channel.

Transmitter
-----------

Each channel has its own source of random frames (122 data bits each, seeded
by case, channel and frame number). A frame is encoded with the K = 7,
rate-1/2 code (171, 133 octal, six zero tail bits) and interleaved with the
inverse of alpha, so coded bit k is sent at metric position ``alpha * k``.
Frame f takes positions 256f to 256f + 255 of the channel's stream. The hop
of slot S carries positions 48S to 48S + 47 and has the epoch S mod 16, so the
stream starts a frame at epoch 0. Three bits make a symbol, the first being
tone bit q[2].

The channel in bin k is centred at -k/8 cycles per input sample. Tones 0 to 3
are sent at +q/64 and tones 4 to 7 at (q - 8)/64 cycles per input sample from
the centre. Tone q then lies at +q/8 cycles per channel sample, as it would at
+q/64 too, but the prototype filter passes only about four tone spacings on
either side of the centre:

.. list-table::
   :header-rows: 1

   * - offset from the centre (1/64 cycle per sample)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - filter gain
     - 1.000
     - 0.980
     - 0.901
     - 0.734
     - 0.494
     - 0.253
     - 0.083
     - 0.008
     - 0.006

With all tones above the centre, tones 5 to 7 are lost and the tones of the
next channel alias onto them. In our check of 16 hops, 23 of 24 frames then
failed to decode. With the centred placement every frame decodes.

A frequency offset of F/32768 cycles per input sample (F/4096 cycles per
channel sample) is removed by the frequency word F. The phase of a channel
runs on from symbol to symbol within a hop and starts at a random value in
every hop. Each channel has the amplitude 127/B, so the sum of a sub-band never
clips unless a case asks for a larger amplitude. A hop can also carry Gaussian
noise of a given deviation on each part of every sample, from a generator of
its own seed, and any channel can be left silent. Samples are rounded and
saturated to signed 8 bits.

A case can replace the last words of a cut hop with samples of -1 (all bits
set). Those blocks complete no two-symbol block and never reach a metric, but
they fill the filter history that the next hop must mask.

Cases
-----

Every file starts with the line ``// generated by model/generate.py``, which
``$readmemh`` skips.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ingress.hex``
     - one ingress word a line, 9 hex digits (bit 32 is ``in_hdr``)
   * - ``frames.hex``
     - the expected frames in the model's completion order, four lines of 8
       hex digits each (words 0 to 3)
   * - ``counts.hex``
     - ingress words, frames, ``hops_cut``, ``words_dropped``,
       ``config_writes`` and the last hop number, 8 hex digits each
   * - ``metrics.hex``
     - every metric word written to the banks, in the model's order, as 2 hex
       digits of channel and 16 of word
   * - ``info.txt``
     - what the case holds and how the model decoded it

.. list-table::
   :header-rows: 1

   * - case
     - ingress words
     - frames
     - contents
     - bit errors
   * - ``workload``
     - 24,688
     - 64
     - back-to-back hops on the eight sub-bands in turn, six rounds, every
       channel active, frequency words of -300 to 300 on all 64 channels set
       before the first hop
     - 0
   * - ``single_frame``
     - 3,078
     - 8
     - sub-band 5, epochs 10 to 15, so the frames complete with the last
       words of the last hop
     - 0
   * - ``overrun``
     - 67,203
     - 192
     - sub-band 2 alone for 32 hops; then the eight sub-bands in turn with
       epochs 5 to 15, so that two frames of every channel complete; then
       sub-band 5 alone with epochs 0 to 10, which starts three frames over
       its older ones
     - 0
   * - ``malformed``
     - 6,381
     - 8
     - words with no hop open, cut hops, an empty hop, a long hop and ignored
       headers, then clean hops; on sub-band 1 a hop cut after two words is
       followed by epochs that match the pointer, which complete no frame
     - 0
   * - ``config``
     - 24,880
     - 64
     - frequency words of all 64 channels, then each sub-band twice in a row
       with its eight words rewritten between the two hops, three times;
       noise of deviation 1 on every hop and two noise-only channels a
       sub-band (0, 5, 10, 14, 17, 23, 27, 28, 33, 38, 41, 47, 50, 54, 58 and
       63), whose words span the whole 12-bit range
     - 0 on the clean channels (982 on the noise-only ones)
   * - ``ties``
     - 6,758
     - 16
     - one channel at full scale (amplitude 127, then 180 with clipping) beside
       silent channels; on sub-band 6 pairs of equal tones, a silent hop and a
       hop of faint noise (deviation 0.5), the last two right after a
       full-scale hop of sub-band 5 that is cut and whose last three blocks
       hold samples of -1
     - 0 on channel 56 (878 on the channels that carry no clean data)
   * - ``status``
     - 4,131
     - 8
     - clean hops of sub-band 0 and 27 status requests, most of them among
       the data words while the frames leave
     - 0
   * - ``reset_epoch``
     - 32,832
     - 64
     - the eight sub-bands in turn with epochs 3 to 10, sent after a reset,
       so that every pointer jumps to word 9 and the first frame is not whole
     - 0
   * - ``repeat_hops``
     - 28,215
     - 72
     - the eight sub-bands in turn with epochs 0 to 5, then sub-band 7 alone
       with epochs 6 to 12, whose third word of epoch 10 reaches frame 0 again
     - 0
   * - ``read_overwrite``
     - 5,643
     - 16
     - sub-band 4 alone with epochs 0 to 10, clean data on channels 32 and 36
       and noise alone on the other six
     - 0 on the clean channels (728 on the others)
   * - ``queue_full``
     - 69,768
     - 192
     - the eight sub-bands in turn, 17 rounds with epochs 0 to 15 and 0, so
       that both halves of all 64 channels wait at once
     - 0
   * - ``config_order``
     - 3,082
     - 8
     - sub-band 3 with epochs 10 to 15; a frequency word right after the
       header of epoch 11 (used from epoch 12) and one right before the
       header of epoch 14 (used by it)
     - 0
   * - ``current_subband``
     - 32,272
     - 88
     - sub-bands 0 to 4 in turn with epochs 0 to 10, the last hop of each cut
       before its third metric word, so that two frames of each of their
       channels wait and none is overwritten; then sub-band 7 alone with
       epochs 0 to 8, whose frame 0 completes behind all 80
     - 0

Not modelled
------------

- Cycle timing, the FIFO, back-pressure and frame latency.
- The overrun rule, ``overrun_drops`` and ``frames_sent``, which depend on
  egress timing.
- Status packets. The model records the request tags, but the counter values
  in a packet depend on when it is loaded. A third request that arrives while
  two wait is dropped by the design and not by the model.
- Reset. The model starts from the reset state and never returns to it.

Notes for verification
----------------------

- With 8-bit inputs the bins stay below 3,290 in magnitude (the sum of the
  tap magnitudes, 4,652, times 181/256) and the mixer outputs below 1,640.
  The first two stages of the tone FFT then stay within 3,280 and 6,560, so
  only the third stage can ever scale. The ``ties`` case scales it in 21
  symbols.
- The decoder hides most metric faults on clean channels. In our trials a
  rounded mixer table index, a missing tone FFT scaling or a mixer that applies
  no frequency word changed between 0 and 7 frames of a case while changing up
  to 1,351 symbol metrics, and a frequency word applied to the last 8 blocks of
  the previous hop changed no frame of a case with clean channels only. A
  channel without clean data decodes to bits that depend on its metrics, so the
  cases carry such channels: the noise-only channels of ``config``, the quiet
  hops of ``ties`` and the mixed frames of ``malformed``.
- The history of the previous hop reaches the first three blocks of a hop only
  through the filter's masks, and a leak there moves a branch output by a few
  units at most. It shows only in a quiet hop, so ``ties`` has two quiet hops
  right after a cut hop whose last blocks hold samples of -1.
- A clean signal with every channel active still gives about one wrong hard
  decision in a thousand symbols, nearly all on tone 4. That tone lies at the
  edge of the passband, where tone 4 of the neighbouring channel aliases onto
  it with the same gain. The code corrects these errors.
- 17 of the 128 primitive elements of the field have bits 7:5 clear and would
  put both reads of every decoder step in one bank.

Checks
------

Each check also runs on a bad input and must reject it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - DIF8 against a direct DFT, within the twiddle rounding bound
     - outputs left in stage order
   * - filter coefficients against their Hann-windowed sinc design
     - h[11] = 238
   * - filter branches against the full-rate convolution, exactly, and bins
       against the band-pass convolution centred at -k/8
     - h[11] = 238
   * - mixer removes a frequency offset, within the table's phase step
     - a rounded table index
   * - tone FFT stage scaling on constant inputs
     - a limit of 4095
   * - every tone at every symbol position of every bin, hard decisions
     - tones at +q/64
   * - clean signal on all channels decodes, every tone at every symbol
       position sent
     - tones at +q/64
   * - clean signal with frequency offsets, and with six bins a sub-band
     - tones at +q/64
   * - bank pairing over the 128 decoder steps
     - alpha 0x1D
   * - number of primitive elements that read one bank twice a step
     - none counted
   * - encoder, interleaver, banks and decoder round trip
     - banks read with alpha 0x40
   * - ranks and bit metrics
     - ties broken to the lower index
   * - hop framing and status counters
     - a lost cut count
   * - metric words of cut hops
     - a two-symbol block one block early
   * - frame pointers
     - the whole-frame flag never cleared
   * - egress word format
     - words 1 to 3 unshifted
