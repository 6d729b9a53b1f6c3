s23: checks of the wide derivative's RTL, and CI with it
=========================================================

We ran the sign-off command's coverage and mutants, the capture assertions,
the four-state check, equivalence and scan shift on the RTL of commit 90e298c
(``designs/saimaa_demod_wide.json``), with the scripts extended to read a
level's file list. CI was then timed from clean clones of commit 0a4a0df with
the working tree's changes copied in, first with its items one after another
and then in four lanes. The machine was shared with layout and DRC runs
throughout (load 3 to 12 on 15 cores), so every time here is an upper bound.

Coverage and mutants
--------------------

``signoff run signoff/saimaa_demod_wide.toml -j 8 --only coverage,mutants
--out build/signoff/wide_cov`` passed in 5.4 minutes:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 320 s
         note: survivor 91 (control): rtl/egress.v:166: 'drop_events != 2'd0' stuck at 1, in the logic of u_egress.u_dropped_gate.enable

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - released RTL (CI run B)
   * - lines
     - 99.41% (846 of 851)
     - 99.16% (827 of 834)
   * - branches
     - 99.20% (371 of 374)
     - 99.18% (362 of 365)
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20

The draw took four mutants in ``rtl/wide/`` and caught them all, one of them
``we_in`` of ``sram_256x128`` stuck at 0. The coverage data of the twelve
entries give 9,904 merge reads, each followed by its low-half capture, and
8,120 partner assertions checked. The wrapper has no lines of its own, so we
rebuilt the command's coverage bench with toggle instead of line coverage and
ran ``single_frame``, ``workload`` and the ``malformed`` entry: 536 of the
wrapper's 538 toggles, all but ``scan_en``. The one survivor is the released
RTL's too, and no test at the ports can catch it (the counter's gate only
saves power).

Assertions, four-state check, equivalence and scan shift
--------------------------------------------------------

.. code-block:: text

   make capture-assertions-wide
   caught  mutant 1, deinterleaver.v:260
   caught  mutant 2, deinterleaver.v:279
   caught  mutant 3, bank_reader.v:164
   PASS capture_assertions 3 of 3 moved captures caught
   make capture-assertions
   PASS capture_assertions 4 of 4 moved captures caught
   make xprop-wide
   XPROP samples 940 unknown 0

The bad inputs failed as they must: a wide edit that leaves the merge in
place (0 of 1 caught), a wide edit given without ``--design`` (refused), and a
design description listing only the stand-in top without a status reset (940
of 940 samples unknown).

``tools/equiv.sh`` with the derivative's ``SRAM_MACROS`` proved the
synthesized netlist and a placed netlist of the derivative's own flow equal
to its RTL, each in 30 s on four threads, with 10 macros compared at their pins.
Without ``SRAM_MACROS`` the reference cannot be built (no
``fakeram_256x128``), and the synthesized netlist against the released RTL
ends with no proof (exit 2, a ``fakeram_256x64`` without partner). Scan shift
on the same placed netlist, with the LEFs and models that ``make GRADE=wide
checks`` passes, gave ``PASS scan_shift 16/16`` (9,510 flops, longest chain
597), and so did the routed netlist of run r19. It failed to elaborate with
the 256x64 model in place of the 256x128.

CI
--

Run A had the items one after another and took 29.5 minutes. Its
``check-wide-floorplan`` had no target yet in that tree, and its self-test
failed on a floorplan check that was being changed. Run B had the four lanes
and passed all 24 items in 12.6 minutes. The lanes took 581 s (RTL), 504 s
(derivative's RTL), 683 s (base and compact) and 753 s (1 GHz grade and
derivative). Both clones lacked the lock folder, so ``lock`` was not
applicable. Peak memory was not measured.

.. list-table::
   :header-rows: 1

   * - item
     - run A (s)
     - run B (s)
   * - ``ci-signoff``
     - 344
     - 528
   * - ``ci-model``
     - 4
     - 5
   * - ``check-grade``
     - 0
     - 1
   * - ``xprop``
     - 0
     - 0
   * - ``capture-assertions``
     - 5
     - 5
   * - ``check-selftest``
     - 42 (failed)
     - 42
   * - ``wide-ci-signoff``
     - 352
     - 499
   * - ``xprop-wide``
     - 1
     - 1
   * - ``capture-assertions-wide``
     - 4
     - 4
   * - ``place``
     - 87
     - 124
   * - ``equiv``
     - 32
     - 53
   * - ``ci-early``
     - 168
     - 273
   * - ``check-floorplan``
     - 10
     - 11
   * - ``compact-place``
     - 51
     - 48
   * - ``check-compact-floorplan``
     - 15
     - 15
   * - ``compact-early``
     - 142
     - 159
   * - ``fast-place``
     - 85
     - 140
   * - ``fast-equiv``
     - 33
     - 54
   * - ``fast-early``
     - 139
     - 243
   * - ``wide-synth``
     - 48
     - 63
   * - ``wide-place``
     - 30
     - 36
   * - ``wide-equiv``
     - 29
     - 36
   * - ``check-wide-floorplan``
     - 0 (no target)
     - 15
   * - ``wide-early``
     - 148
     - 166
   * - all
     - 1,769
     - 753

In run B the derivative's items gave the same verdicts and figures as the
runs above: 16 of 16 bench items with ``frame_latency_cycles`` 267, the same
coverage and mutants, equivalence of its placed netlist, its floorplan at
59.9% and failing against the compact's settings, and its early sign-off.

Not run: the other finished-layout checks of ``make GRADE=wide checks``, and
CI on a quiet machine.
