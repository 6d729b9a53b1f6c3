r20: DRC coverage of the wide layouts
=====================================

The wide derivative is laid out in the compact outline, so a seeded draw of
the sign-off DRC checks 51 of its 252 windows of 10 um, as on the compact.
The windows follow the wire in each one, and the wide's netlist and floorplan
are its own. By the probes below, the compact's eleven seeds of run r18 would
leave the wide at 86.92% of its signal wire in 12 draws. The wide therefore
got its own seeds.

Seeds 1 to 30 and the release draw were probed on the wide, three at a time.
Each probe ran ``signoff run signoff/saimaa_demod_wide.toml --only drc --seed
N -j 3`` until its 51 window files were cut, and was then stopped
(``runs/drc_seeds.py probe``). The windows of each probe were placed on the
grid of ``checks/drc_coverage.py`` and weighed by their signal wire. The draws
were then run in full at ``-j 3`` on the r19 B2 layout and its flight ECO,
whose DEF and GDS files equal, byte for byte, those that the whole sign-off of
each level in run s24 checked. ``make drc-coverage`` measured the result with
``DRC_TARGET=0.90``.

Choice of seeds
---------------

Taken greedily after the release draw, eleven seeds (15, 30, 20, 25, 9, 10,
29, 2, 18, 8, 28) would reach 89.65% by the probes in 12 draws. The search
that starts from the greedy set and swaps one seed at a time while the
covered wire grows, from that start and 199 random ones, found eleven seeds
that reach 90.30%: 2, 8, 9, 10, 11, 15, 18, 20, 22, 28, 29. The greedy start
and 21 of the random ones ended there (``runs/drc_seeds.py choose``). We drew
those seeds.

The margin is small. The 0.30% over the target is about 800 um of wire, less
than the largest unchecked window holds.

The wide flight stepping's layout is the wide's with 26 ECO cells. Its release
draw and its probes of the wide's eleven seeds drew the same 51 windows as on
the wide, seed for seed (seeds 2 and 8 numbered the window files in another
order), so it reuses the wide's seeds. Its draws were run in full on its own
layout.

Wide
----

Every draw passed, with no marker outside the 14 rules that stock blocks
break too (50,905 to 55,636 such markers a draw, which are not judged). The
measured figures equal the probes' prediction in every row.

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         51    51     88981.109     32.81%      32.81%  build/signoff/saimaa_demod_wide
      2  pass         51    32     45476.874     16.77%      49.58%  build/signoff/drc_wide_s2
      3  pass         51    24     41352.967     15.25%      64.83%  build/signoff/drc_wide_s8
      4  pass         51    17     22057.962      8.13%      72.97%  build/signoff/drc_wide_s9
      5  pass         51    10     12963.394      4.78%      77.75%  build/signoff/drc_wide_s10
      6  pass         51     6      5248.545      1.94%      79.69%  build/signoff/drc_wide_s11
      7  pass         51     5      6321.802      2.33%      82.02%  build/signoff/drc_wide_s15
      8  pass         51     5      7134.283      2.63%      84.65%  build/signoff/drc_wide_s18
      9  pass         51     6      7320.185      2.70%      87.35%  build/signoff/drc_wide_s20
     10  pass         51     4      1975.187      0.73%      88.08%  build/signoff/drc_wide_s22
     11  pass         51     5      2020.514      0.75%      88.82%  build/signoff/drc_wide_s28
     12  pass         51     6      4018.470      1.48%      90.30%  build/signoff/drc_wide_s29
   unchecked: 81 windows, 26297.055 um (9.70%)
   PASS drc_coverage 90.30%

The release draw (draw 1) of each level is that of its whole sign-off in
run s24 (for the wide, the repeat run). Each checked the same 51 windows as our probe of the release draw,
file for file.

Of the 81 unchecked windows, 57 lie over the bank block (columns 4 to 13,
rows 0 to 8). They hold 20,590 um, 78% of the unchecked wire, with a median of
335 um a window. The largest unchecked windows are (7,7) with 1,376 um, (6,8)
with 1,110 um and (8,8) with 1,062 um.

Wide flight stepping
--------------------

The wide's seeds, drawn on the wide flight stepping's own layout. Every draw
passed, with 50,905 to 55,640 markers a draw in the stock rules. The figures
again equal the probes' prediction.

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         51    51     88993.934     32.81%      32.81%  build/signoff/saimaa_demod_wide_flight
      2  pass         51    32     45476.874     16.77%      49.57%  build/signoff/drc_wide_flight_s2
      3  pass         51    24     41365.703     15.25%      64.82%  build/signoff/drc_wide_flight_s8
      4  pass         51    17     22076.664      8.14%      72.96%  build/signoff/drc_wide_flight_s9
      5  pass         51    10     12963.394      4.78%      77.74%  build/signoff/drc_wide_flight_s10
      6  pass         51     6      5248.545      1.93%      79.68%  build/signoff/drc_wide_flight_s11
      7  pass         51     5      6321.802      2.33%      82.01%  build/signoff/drc_wide_flight_s15
      8  pass         51     5      7173.493      2.64%      84.65%  build/signoff/drc_wide_flight_s18
      9  pass         51     6      7324.451      2.70%      87.35%  build/signoff/drc_wide_flight_s20
     10  pass         51     4      1975.187      0.73%      88.08%  build/signoff/drc_wide_flight_s22
     11  pass         51     5      2020.514      0.74%      88.82%  build/signoff/drc_wide_flight_s28
     12  pass         51     6      4018.470      1.48%      90.31%  build/signoff/drc_wide_flight_s29
   unchecked: 81 windows, 26297.055 um (9.69%)
   PASS drc_coverage 90.31%

Runs and times
--------------

.. list-table::
   :header-rows: 1

   * - step
     - count
     - time each
     - side by side
   * - probes of the wide (release, seeds 1 to 30)
     - 31
     - 103 to 138 s
     - 3
   * - probes of the wide flight stepping (release, the eleven seeds)
     - 12
     - 108 to 131 s
     - 3
   * - draws of the wide
     - 11
     - 1,388 to 1,964 s
     - 3 to 4
   * - draws of the wide flight stepping
     - 11
     - 1,242 to 1,562 s
     - 4

The draws took two to three times as long as the compact's in run r18. They
ran beside the whole runs of s24 and a CI run, with a load of 20 to 30 on 15 cores at times. The probes
took 38 minutes in all and the 22 draws 2 hours 44 minutes.

Not run
-------

- The flight stepping was probed only for its release draw and the eleven
  chosen seeds. It would have got seeds of its own had any of those twelve
  drawn other windows than on the wide.
- The probes stopped before the deck ran, so no probe's markers count. Only
  the full draws above are judged.
