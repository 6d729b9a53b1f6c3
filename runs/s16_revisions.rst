s16: the header check revisions with the slew repair, signed off
=================================================================

Whole sign-off runs of both header check revisions as rebuilt in run r14
(``runs/r14_header_slew.rst``), on the working build of commit 1055c97, with
the seeded DRC draws that check every window holding a changed wire. The
base, the flight stepping and the grade are unchanged from release 1.2 and
were not run again here.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - flight revision, release bars
     - ``make flight-header-signoff RELEASE=1 SIGNOFF_JOBS=10``
     - SIGNOFF PASS, 31 passed (record compared with the r12 records: every
       figure within its bound); 23 minutes
   * - base revision, recorded
     - ``signoff run signoff/saimaa_demod_header_eco.toml -j 10 --record``
     - SIGNOFF PASS, 30 passed, record written; 27 minutes
   * - flight revision, recorded
     - ``signoff run signoff/saimaa_demod_flight_header_eco.toml -j 10 --record``
     - SIGNOFF PASS, 30 passed, record written; 28 minutes

The two recorded runs rewrote the revisions' rows of ``runs/signoff.csv``:
wire length 300,669 um (base revision) and 300,734 um (flight revision),
power 61.83 and 61.84 mW; setup, hold and the other figures are as
recorded before to the last digit but one.

The electrical check, which failed on the flight revision in release run s15:

.. code-block:: text

   base revision    slew/func/SS: 0 pins over; worst rebuffer1670/Y 0.1186 ns (at most 0.16)
   flight revision  slew/func/SS: 0 pins over; worst _54075_/B 0.1074 ns (at most 0.12)

Both worst pins are the steppings' own, outside the change (the base and the
flight stepping read 118.6 and 107.4 ps in s15), so every pin of the change
reads lower.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - flight revision
   * - setup WNS at SS
     - +32.9 ps
     - +32.9 ps
   * - hold WNS (SS / TT / FF)
     - +23.9 / +13.9 / +8.7 ps
     - +19.0 / +10.0 / +4.0 ps
   * - frozen: base layers, placement, tree, pins, outline, M5 to M9, V4 to
       V9, Pad
     - 0 changes
     - 0 changes
   * - IR drop VDD / VSS
     - 1.44% / 1.46%
     - 1.44% / 1.46%
   * - workload power at TT
     - 61.83 mW
     - 61.84 mW
   * - bench, coverage, mutants (patched sources)
     - pass; 99.14% / 99.14%; 30 of 30, 19 of 20
     - pass; 99.14% / 99.14%; 30 of 30, 19 of 20
   * - DRC markers outside the stock classes, release draw
     - 0
     - 0

The project's own checks passed on both revisions with their own constraints
(``make checks CHECK_SPARES=--spares-in-use``): floorplan and spares 50.6%
with 42 and 47 spares in use, insertion delay 325.6 ps, clock transition
67.5 ps, SLVT 7.80% and 7.79%, hold buffers 5.04% and 5.06%, scan shift 16
of 16 chains, views smallest margin 33.8 and 28.8 ps. The revisions' views
were rebuilt (``make views``) and committed; their LEF is unchanged, and
their Liberty and SDC differ from release 1.2's in the third decimal of a
few indices and in the reference register of the port budgets.

Seeded DRC draws
----------------

The seeds that checked every changed-wire window in run r13 were run again
on both rebuilt revisions (``signoff run CONFIG --only drc --seed N --out
build/signoff/drc_LEVEL_sN``, three cores each, beside the runs above), and
``make drc-coverage`` read them with the revision's ``eco_nets.txt``:

.. code-block:: text

   flight revision
   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57     83299.432     27.70%      27.70%  build/signoff/drc_flight_header_eco_s1
      2  pass         57    41     67526.780     22.45%      50.15%  build/signoff/drc_flight_header_eco_s22
      3  pass         57    26     38698.510     12.87%      63.02%  build/signoff/drc_flight_header_eco_s28
      4  pass         57    19     24232.494      8.06%      71.08%  build/signoff/drc_flight_header_eco_s24
   listed nets: 87, unchecked windows holding them: 0
   PASS drc_coverage 71.08%

.. code-block:: text

   base revision
   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57     83288.298     27.70%      27.70%  build/signoff/drc_header_eco_s1
      2  pass         57    41     67497.996     22.45%      50.15%  build/signoff/drc_header_eco_s22
      3  pass         57    26     38709.227     12.87%      63.02%  build/signoff/drc_header_eco_s28
      4  pass         57    19     24234.737      8.06%      71.08%  build/signoff/drc_header_eco_s24
   listed nets: 82, unchecked windows holding them: 0
   PASS drc_coverage 71.08%

The draws chose the same windows as on the release-1.2 revisions, since the
change moved under 0.1% of the wire.

Every draw passed, with no marker outside the stock classes.
