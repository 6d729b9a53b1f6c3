r18: DRC coverage of the compact layouts
========================================

A seeded draw of the sign-off DRC checks 51 of the compact's 252 windows of
10 um, chosen by the seed and by the wire in each window, so the seeds of the
base (run r16) say nothing about which windows they draw on the compact. The
compact therefore got its own seeds, as each 2.0 layout did (design review
R20). Seeds 1 to 30 were probed on the compact: each probe ran ``signoff run
signoff/saimaa_demod_compact.toml --only drc --seed N`` until its 51 window
files were cut, and was then stopped. The windows of each probe were placed
on the grid of ``checks/drc_coverage.py`` and weighed by their signal wire.
The draws were then run in full, each ``--only drc --seed N`` at ``-j 3``, on
the compact layouts of run s21, which equal those of the release run s22 byte
for byte. ``make drc-coverage`` measured the result with ``DRC_TARGET=0.90``.

Choice of seeds
---------------

Taken greedily after the release draw, eleven seeds (20, 13, 17, 24, 21, 23,
10, 30, 9, 29, 26) would reach 90.60% by the probes in 12 draws. The search
that starts from the greedy set and swaps one seed at a time while the
covered wire grows, from that start and 199 random ones, found eleven seeds
that reach 91.75%: 4, 8, 9, 10, 12, 17, 18, 21, 26, 27, 29. Those were drawn.

The compact flight stepping's layout is the compact's with 18 ECO cells. Its
release draw and its probes of the compact's eleven seeds drew the same 51
windows as on the compact, seed for seed, so it reuses the compact's seeds;
its draws were run in full on its own layout.

Compact
-------

Every draw passed: no marker outside the classes that stock blocks break too.

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         51    51     96825.042     34.07%      34.07%  build/signoff/saimaa_demod_compact
      2  pass         51    31     46134.237     16.23%      50.30%  build/signoff/drc_compact_s4
      3  pass         51    25     44279.408     15.58%      65.88%  build/signoff/drc_compact_s8
      4  pass         51    15     20589.946      7.24%      73.13%  build/signoff/drc_compact_s9
      5  pass         51    10      9578.767      3.37%      76.50%  build/signoff/drc_compact_s10
      6  pass         51    11     13249.934      4.66%      81.16%  build/signoff/drc_compact_s12
      7  pass         51     8      9032.594      3.18%      84.34%  build/signoff/drc_compact_s17
      8  pass         51     8      7524.554      2.65%      86.98%  build/signoff/drc_compact_s18
      9  pass         51     5      3438.398      1.21%      88.19%  build/signoff/drc_compact_s21
     10  pass         51     6      4131.058      1.45%      89.65%  build/signoff/drc_compact_s26
     11  pass         51     5      4044.544      1.42%      91.07%  build/signoff/drc_compact_s27
     12  pass         51     3      1942.192      0.68%      91.75%  build/signoff/drc_compact_s29
   unchecked: 74 windows, 23438.733 um (8.25%)
   PASS drc_coverage 91.75%

The release draw (draw 1) is run s21's; run s22 draws the same windows on the
same layout.

Compact flight stepping
-----------------------

The compact's seeds, drawn on the compact flight stepping's own layout. Every draw
passed.

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         51    51     96832.086     34.07%      34.07%  build/signoff/saimaa_demod_compact_flight
      2  pass         51    31     46138.701     16.23%      50.30%  build/signoff/drc_compact_flight_s4
      3  pass         51    25     44282.945     15.58%      65.88%  build/signoff/drc_compact_flight_s8
      4  pass         51    15     20592.352      7.24%      73.13%  build/signoff/drc_compact_flight_s9
      5  pass         51    10      9578.767      3.37%      76.50%  build/signoff/drc_compact_flight_s10
      6  pass         51    11     13249.934      4.66%      81.16%  build/signoff/drc_compact_flight_s12
      7  pass         51     8      9032.594      3.18%      84.34%  build/signoff/drc_compact_flight_s17
      8  pass         51     8      7524.617      2.65%      86.98%  build/signoff/drc_compact_flight_s18
      9  pass         51     5      3438.398      1.21%      88.19%  build/signoff/drc_compact_flight_s21
     10  pass         51     6      4131.058      1.45%      89.65%  build/signoff/drc_compact_flight_s26
     11  pass         51     5      4044.611      1.42%      91.07%  build/signoff/drc_compact_flight_s27
     12  pass         51     3      1942.192      0.68%      91.75%  build/signoff/drc_compact_flight_s29
   unchecked: 74 windows, 23440.641 um (8.25%)
   PASS drc_coverage 91.75%

The eleven seeds took 22 draws of about ten minutes each at ``-j 3``, three
to four side by side, beside the whole runs s21 and the release run s22.
