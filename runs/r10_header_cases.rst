r10: the header check revision's cases
======================================

The header check of release 1.2 makes hop control take a header word with a
reserved bit set inside an open hop as a data word (the interface note,
Ingress words and Hop framing). The RTL, model, testbench and specification
change only as patches in ``eco/header/``. ``make header-sources`` applies
them to copies in ``build/header/`` and runs the patched generator, which adds
two cases to a copy of the frozen case folder. The new logic is the module
``header_check``, which hop control instantiates as ``u_header_check`` between
the FIFO's header bit and its five word decodes. No register changes.

New cases
---------

Both cases run like the malformed case: every frame exact, the bench's counts
equal to the model's, and the final status packet exact. They joined the
``malformed,reset_epoch`` entry, which is now
``malformed,reset_epoch,header_between,header_inside``, so the bench still has
twelve entries.

.. list-table::
   :header-rows: 1

   * - case
     - finding
     - stimulus
   * - ``header_between``
     - R14
     - Sub-band 2 alone, epochs 0 to 5. Every hop header has a reserved bit
       set and arrives while no hop is open, the first after reset and the
       others right after a 512th data word. Before slot 3 stand a
       configuration word, a status request and an ignored header of type 9,
       all with reserved bits set. Channel 21 decodes only if both of its
       configuration words act (62 bit errors without them).
   * - ``header_inside``
     - R15
     - Sub-band 3 alone, epochs 0 to 5, channels 25 and 30 at amplitude 63 so
       that the data words reach every type, and six silent channels with
       noise. 98 data words have the header bit set, one of every type in each
       hop and the first and 512th data word of slot 0. Another 55 are made to
       hold a single reserved bit, each reserved bit of types 1 to 3 and bits
       0 to 27 of the other types. A configuration word, a status request and
       an ignored header of type 12, all with reserved bits at 0, stand inside
       hops and must act (channel 25 decodes with 66 bit errors without its
       configuration word).

Function checks
---------------

We ran ``signoff run signoff/saimaa_demod_header_eco.toml --only
lock,design,bench,coverage -j 4 --out build/signoff/header_function`` and then
``--only mutants`` into ``build/signoff/header_mutants``. The machine carried
a load of 15 to 20 from other jobs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 538 s
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The run of the first four checks took 135 s and that of the mutants 541 s. Coverage is 99.14% of
lines (811 of 818) and of branches (346 of 349), and every line and branch of
``header_check`` is reached. The survivor in control logic is the clock-gate
enable of the egress's dropped-word counter, as in release 1.1. The figures
equal the base's: ``symbol_cycles`` 4, ``hop_overhead_cycles`` 5,
``frame_latency_cycles`` 264.

The first mutant run, before the single-bit words, caught 29 of 30. Bit 16
stuck at 0 in the status request's reserved-bit OR survived, because every
upset type 3 word had more than one reserved bit set. The 55 single-bit words
were added, and that mutant now fails the header entry.

The twelve entries take 26.0 s of CPU of the 40 s that the bench may use,
taken as the lowest of three passes of the sign-off command's bench build. In
the sign-off run itself, at the load above, they took 34.0 s.

.. list-table::
   :header-rows: 1

   * - entry
     - CPU time (s)
   * - ``workload``
     - 1.5
   * - ``saturated``
     - 1.8
   * - ``single_frame``
     - 0.2
   * - ``reset_mid``
     - 2.0
   * - ``reset_short``
     - 0.2
   * - ``fe_late``
     - 0.3
   * - ``overrun,read_overwrite,queue_full``
     - 9.9
   * - ``malformed,reset_epoch,header_between,header_inside``
     - 3.4 (2.6 without the new runs, 0.2 for each alone)
   * - ``config,config_order``
     - 1.6
   * - ``status_frame``
     - 0.3
   * - ``ties,current_subband``
     - 2.2
   * - ``backpressure,repeat_hops``
     - 2.7

The unrevised design
--------------------

We ran the patched testbench on the frozen RTL in Verilator, as the sign-off
command builds it, and on netlists with ``make header-bench-unrevised
NETLIST=FILE``. That target runs each new case on the netlist with the kit's
cell models and fails unless every case ends in ``BENCH PASS``. Both cases
together took 12 s on a netlist.

.. list-table::
   :header-rows: 1

   * - design
     - ``header_between``
     - ``header_inside``
     - exit
   * - frozen RTL
     - pass
     - fail
     -
   * - base netlist, with spare cells, ``build/saimaa_demod/5_final.v``
     - pass
     - fail
     - 2
   * - flight netlist, ``build/saimaa_demod_flight/5_final.v``
     - pass
     - fail
     - 2
   * - patched RTL synthesized, ``build/header/synth/synth.v``
     - pass
     - pass
     - 0
   * - base revision, ``build/saimaa_demod_header_eco/5_final.v``
     - pass
     - pass
     - 0
   * - flight revision, ``build/saimaa_demod_flight_header_eco/5_final.v``
     - pass
     - pass
     - 0

On the frozen RTL and both unrevised netlists, ``header_inside`` fails in the
same way. Hop control takes each upset word for what its top nibble says. Type
3 words queue status packets that no request asked for, type 1 words cut the
hop and open one of another sub-band, type 2 words write frequency words, and
the other types are dropped and shift the rest of the hop. The frozen RTL
gives:

.. code-block:: text

   ERROR 169580: status packet with tag 1009 while no request waits
   ERROR 186260: status packet with tag 6646 while no request waits
   ...
   ERROR 2305732: status 5c00: hop number 247a is not that of a header parsed by then
   ERROR 2305732: status 5c00: hops_cut 11, expected 0 to 0
   ERROR 2305732: status 5c00: words_dropped 65, expected 0 to 0
   ERROR 2305732: status 5c00: config_writes 12, expected 2 to 2
   ...
   BENCH FAIL: 20 errors

The bench stops at 20 errors, before the final status packet. The model
without the header check gives the outcome of the whole case:

.. list-table::
   :header-rows: 1

   * - framing
     - frames
     - ``hops_cut``
     - ``words_dropped``
     - ``config_writes``
     - status requests
   * - before the revision
     - 0 of 8
     - 17
     - 108
     - 18
     - 19
   * - revision
     - 8
     - 0
     - 1
     - 2
     - 2

``header_between`` passes on the unrevised design, as it must, because
nothing changes while no hop is open. It fails on the first draft of the
check, which ignored the open hop (``word_is_header = fifo_hdr &
~reserved_set``). That draft, simulated from a copy of the patched RTL, opened
no hop, lost the status request and ran into the watchdog:

.. code-block:: text

   ERROR 5570564: status packet with tag e0f1, expected tag 5b00
   ERROR 29094924: watchdog, run header_between passed core cycle 26164

``make header-bench-unrevised`` was also seen to fail without a netlist, and
``make header-sources`` with a patch whose context differs from the frozen
file (``Hunk #1 FAILED``) and with a patch applied twice.

Frozen cases under the new rule
-------------------------------

The patched model gives the same frames and counts as the frozen cases for all
thirteen of them, so the copied case folder serves the revision as it is. One
word changes its meaning. The ignored header of type 0 that the malformed case
places at data word 200 of its long hop holds ``0x123`` in reserved bits, so
the revision takes it as two samples. That hop then ends one word earlier, and
the word after its 512th is dropped in place of the ignored header, so
``words_dropped`` stays 35, and the clean channels decode the same bits. The
bench reports it as one header word taken as data.

Not run, and weak points
------------------------

- The sign-off command's gate simulations, equivalence and layout checks of
  the revision were not part of this run.
- The testbench note (Runs, and the bench times) does not list the two new
  runs yet. They are described here and in each case's ``info.txt``.
- The 55 single-bit words are made for the test, so their samples are not the
  transmitter's. The clean channels still decode to the sent bits.
- In ``header_inside`` only two channels carry clean data. The six silent ones
  are checked against the model's decoded garbage, which follows every metric.
- A genuine header whose reserved bit is upset inside a hop looks at the ports
  like an upset data word of its type, so ``header_inside`` covers the accepted
  cost of the rule. No case sends such a hop header to cut a hop.
- The ingress driver of the testbench still treats every type 1 header word as
  a hop header when it places fillers and header gaps. Only the saturated and
  config_order runs use those, with cases that hold no such word.
