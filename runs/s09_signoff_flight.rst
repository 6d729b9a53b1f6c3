s09: whole sign-off of the flight stepping on r08, compared with the record
===========================================================================

The sign-off command's whole run of ``signoff/saimaa_demod_flight.toml`` on
the flight ECO of r08 (commit 52c5ef3, the same RTL, layout and ECO as s08),
after the stale pending row was removed. The record check compared the run's
figures with the row that s08 wrote. The run's summary lines:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  electrical   13 of 13 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  corners      11 of 11 items passed, 302 s
   PASS  bench        16 of 16 items passed, 309 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  crossings    6 of 6 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 337 s
   PASS  frozen       6 of 6 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 505 s
   PASS  macros       15 of 15 items passed, 607 s
   PASS  exceptions   3 of 3 items passed, 733 s
   PASS  constrained  19 of 19 items passed, 734 s
   PASS  clocks       16 of 16 items passed, 734 s
   PASS  sdc          23 of 23 items passed, 734 s
   PASS  power        4 of 4 items passed, 1048 s
   PASS  gatesim      24 of 24 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1446 s
   PASS  routing      6 of 6 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 1591 s
   PASS  mutants      2 of 2 items passed, 1715 s
   PASS  rtl          7 of 7 items passed, 2083 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS saimaa_demod_flight: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst ends of the run:

.. code-block:: text

   setup/func/SS  0.044677 ns  u_mixer.stage_rotation_b_q[10] to u_mixer.mix_b_i[5]
   hold/func/FF   0.002347 ns  u_viterbi.u_acs_array.g_state[25].u_acs.decision to u_viterbi.u_surv1.u_macro/wd_in[25]
   hold/func/TT   0.009925 ns  u_egress.frame_slot1[51] to u_egress.words_dropped[9]/SI
   slew/func/SS   0.1085 ns    hold12746/Y (at most 0.12)
   drop/VDD       1.4426 %     at u_corner_turn.u_ram_b1.u_macro
   drop/VSS       1.4636 %     at u_corner_turn.u_ram_b0.u_macro

The worst hold end is a data input of the survivor SRAM, whose timing view is
typical-only, so its 2.3 ps is an estimate. The ECO's own report read 5.2 ps
there with the layout tool's extraction; the 5 ps margin of the hold repair
covered the difference, as on r07.
