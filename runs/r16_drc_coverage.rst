r16: DRC coverage of the release 2.0 layouts
============================================

A seeded draw of the sign-off DRC checks 57 of the 285 windows of 10 um,
chosen by the seed and by the wire in each window, so release 1.2's seeds
draw other windows on the 2.0 layouts (design review R20). Each 2.0 layout
therefore got its own seeds. Seeds 1 to 30 were probed on the base and on the
grade: each probe ran ``signoff run ... --only drc --seed N`` until its 57
window files were cut, and was then stopped. The windows of each probe were
placed on the grid of ``checks/drc_coverage.py`` and weighed by their signal
wire. The draws were then run in full, each ``--only drc --seed N`` at
``-j 3`` or ``-j 2`` on the layouts of run r15 (equal byte for byte to those
of the release run s20). ``make drc-coverage`` measured the result with
``DRC_TARGET=0.90``.

Choice of seeds
---------------

Taken greedily after the release draw, eleven seeds left both layouts short
of 90% within 12 draws: 89.41% on the base (seeds 15, 28, 18, 27, 21, 11, 6,
20, 23, 17, 7; a twelfth seed, 4, would have given 90.15% in 13 draws) and
89.20% on the grade. A search that starts from the greedy set and swaps one
seed at a time while the covered wire grows, from that start and 199 random
ones, found eleven seeds for each that reach 90%:

- base: 2, 4, 7, 8, 14, 17, 20, 21, 23, 27, 30 (90.44% by the probes);
- grade: 2, 4, 5, 6, 14, 17, 20, 21, 23, 27, 30 (90.22% by the probes).

The flight stepping's layout is the base's with 23 ECO cells. Its release
draw and its probes of the base's eleven seeds checked the same 57 windows
as on the base, seed for seed, so it reuses the base's seeds.

Base
----

Every draw passed: no marker outside the classes that stock blocks break too.

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57    103950.017     33.70%      33.70%  build/signoff/saimaa_demod
      2  pass         57    38     53401.338     17.31%      51.01%  build/signoff/drc_base_s2
      3  pass         57    22     29742.872      9.64%      60.66%  build/signoff/drc_base_s4
      4  pass         57    19     20923.414      6.78%      67.44%  build/signoff/drc_base_s7
      5  pass         57    16     22890.491      7.42%      74.86%  build/signoff/drc_base_s8
      6  pass         57    12     12533.026      4.06%      78.92%  build/signoff/drc_base_s14
      7  pass         57     9      7509.467      2.43%      81.36%  build/signoff/drc_base_s17
      8  pass         57     8      8066.045      2.62%      83.97%  build/signoff/drc_base_s20
      9  pass         57     5      7190.069      2.33%      86.31%  build/signoff/drc_base_s21
     10  pass         57     5      5132.217      1.66%      87.97%  build/signoff/drc_base_s23
     11  pass         57     6      4563.136      1.48%      89.45%  build/signoff/drc_base_s27
     12  pass         57     8      3053.554      0.99%      90.44%  build/signoff/drc_base_s30
   unchecked: 80 windows, 29492.535 um (9.56%)
   PASS drc_coverage 90.44%

The release draw (draw 1) is run s19's; run s20's drew the same windows.

1 GHz grade
-----------

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57    100276.493     32.43%      32.43%  build/signoff/saimaa_demod_fast
      2  pass         57    36     52060.707     16.84%      49.27%  build/signoff/drc_fast_s2
      3  pass         57    19     28855.117      9.33%      58.60%  build/signoff/drc_fast_s4
      4  pass         57    22     29939.435      9.68%      68.29%  build/signoff/drc_fast_s5
      5  pass         57    10     12220.574      3.95%      72.24%  build/signoff/drc_fast_s6
      6  pass         57    12     12394.863      4.01%      76.25%  build/signoff/drc_fast_s14
      7  pass         57    10      9172.659      2.97%      79.22%  build/signoff/drc_fast_s17
      8  pass         57     8      8979.569      2.90%      82.12%  build/signoff/drc_fast_s20
      9  pass         57     5      7653.855      2.48%      84.60%  build/signoff/drc_fast_s21
     10  pass         57     6      5408.025      1.75%      86.35%  build/signoff/drc_fast_s23
     11  pass         57     9      6760.623      2.19%      88.53%  build/signoff/drc_fast_s27
     12  pass         57     9      5232.483      1.69%      90.22%  build/signoff/drc_fast_s30
   unchecked: 82 windows, 30223.362 um (9.78%)
   PASS drc_coverage 90.22%

Flight stepping
---------------

The release draw and the base's eleven seeds, each of which draws the same
windows on the flight stepping as on the base. Every draw passed.

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57    103953.030     33.70%      33.70%  build/signoff/saimaa_demod_flight
      2  pass         57    38     53404.964     17.31%      51.01%  build/signoff/drc_flight_s2
      3  pass         57    22     29751.707      9.64%      60.65%  build/signoff/drc_flight_s4
      4  pass         57    19     20923.225      6.78%      67.44%  build/signoff/drc_flight_s7
      5  pass         57    16     22890.491      7.42%      74.86%  build/signoff/drc_flight_s8
      6  pass         57    12     12533.188      4.06%      78.92%  build/signoff/drc_flight_s14
      7  pass         57     9      7509.395      2.43%      81.35%  build/signoff/drc_flight_s17
      8  pass         57     8      8066.045      2.61%      83.97%  build/signoff/drc_flight_s20
      9  pass         57     5      7199.903      2.33%      86.30%  build/signoff/drc_flight_s21
     10  pass         57     5      5132.217      1.66%      87.96%  build/signoff/drc_flight_s23
     11  pass         57     6      4583.284      1.49%      89.45%  build/signoff/drc_flight_s27
     12  pass         57     8      3053.554      0.99%      90.44%  build/signoff/drc_flight_s30
   unchecked: 80 windows, 29492.535 um (9.56%)
   PASS drc_coverage 90.44%

What stays unchecked
--------------------

About a tenth of each layout's signal wire lies in windows that no draw
checked: 80 windows of the base and of the flight stepping with 29,492 um
(369 um each on average, where a window of the die holds 1,082 um) and 82 of
the grade with 30,223 um. The
draws favour windows with more wire, so the windows left hold little. The
draws ran at about one window a core-minute.
