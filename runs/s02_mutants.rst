s02: first mutant run
=====================

Coverage passed (lines and branches over 90%). The mutant check caught 24 of
30 mutants over all modules (bar 26) and 13 of 20 in control logic (bar 14):

.. code-block:: text

   survivor rtl/egress.v:98 'request_count == 2'd1' inverted (status request queue)
   survivor rtl/write_queue.v:30 '~valid1' inverted (second write-queue entry)
   survivor rtl/hop_control.v:126 pending word 0, bit 9 stuck at 0
   survivor rtl/ready_queue.v:76 entry 88 key bit 4 stuck at 0
   survivor rtl/nco_table.v:39 table address bit 3 stuck at 0
   survivor rtl/polyphase_filter.v:178 history valid flag stuck at 1
   survivor rtl/egress.v:166 dropped-counter clock-gate enable stuck at 1
   survivor rtl/ready_queue.v:64 entry 40 clock-gate enable stuck at 0
   survivor rtl/hop_control.v:119 pending words 17 and 58 write decode (3 mutants)
   survivor rtl/mixer.v:121 frequency-word latch enable stuck at 1
   survivor rtl/ready_queue.v:73 entry 104 push stuck at 1

Cause. Clean channels decode to their data even when a few metrics are wrong,
so faults in the mixer, the NCO table and the filter's history at a hop start
do not reach the egress. The deeper ready-queue entries fill only when most
channels have both halves queued, which the overrun run (one sub-band) never
reached, and no run held two status requests at once with exact tags.

Fix. Better tests, not design changes: noise-only channels whose garbage
frames are compared exactly, varied frequency words on many channels, back to
back hops of one sub-band, a deep ready-queue fill over all sub-bands, and
exact status tags with two requests waiting.
