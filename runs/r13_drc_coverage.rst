r13: DRC coverage of release 1.2
================================

The sign-off DRC runs the kit's deck on 57 of the die's 285 windows of about
10 um in each draw. Coverage is measured as the share of signal wire length
(regular nets' routing in the DEF) that lies in windows some draw has
checked, by ``checks/drc_coverage.py`` from the routed DEF and each draw's
window files (``make drc-coverage``). The targets are 90% on the release-1.2
base layout within 12 draws, and on each header revision every window that
holds a changed wire.

Choosing the draws
------------------

A draw is ``signoff run CONFIG --only drc --seed N`` with its own ``--out``.
The windows of a seed were the same on the base and on the base revision,
since the draw goes by seed and by wire per window, and the two layouts
differ by under 0.5% of their wire. The sign-off command cuts a draw's
window files within about a minute of its start and then spends 10 to 20
minutes in the deck, so seeds 2 to 30 were started on the base, stopped
once their window files were cut, and their windows read with the coverage
script's own reader. The seeds were then chosen greedily, each adding the
most unchecked wire to what the release run's draw (no seed) and seed 1 had
checked. Every chosen draw was then run in full; the stopped starts checked
nothing and count for nothing.

Base, layout r11
----------------

The seeded draws ran on the working build of commit 39e871b, whose DEF equals
the release run's byte for byte, so the script takes the release run's draw
with them.

Twelve draws, the release run's and eleven seeded ones, bring the base to
90.03% of its 299,372 um of signal wire (``make drc-coverage`` with the twelve
folders and ``DRC_TARGET=0.90``):

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57     98584.249     32.93%      32.93%  release run s15 (no seed)
      2  pass         57    43     56126.287     18.75%      51.68%  build/signoff/drc_base_s1
      3  pass         57    26     38145.337     12.74%      64.42%  build/signoff/drc_base_s12
      4  pass         57    17     23494.905      7.85%      72.27%  build/signoff/drc_base_s28
      5  pass         57    12     13240.080      4.42%      76.69%  build/signoff/drc_base_s25
      6  pass         57    10      9473.730      3.16%      79.86%  build/signoff/drc_base_s4
      7  pass         57    11      8333.663      2.78%      82.64%  build/signoff/drc_base_s27
      8  pass         57     8      6600.642      2.20%      84.84%  build/signoff/drc_base_s10
      9  pass         57     6      6251.620      2.09%      86.93%  build/signoff/drc_base_s3
     10  pass         57     5      4445.864      1.49%      88.42%  build/signoff/drc_base_s23
     11  pass         57     5      2920.353      0.98%      89.39%  build/signoff/drc_base_s20
     12  pass         57     6      1920.770      0.64%      90.03%  build/signoff/drc_base_s30
   unchecked: 79 windows, 29834.813 um (9.97%)
   PASS drc_coverage 90.03%

Every draw passed: no marker outside the thirteen rule classes that stock
blocks of the kit also break (60,806 such markers in the release run's draw,
which are not judged), so nothing had to be fixed in the flow.

What stays unchecked is 79 windows with 29,835 um of signal wire (9.97%):
the die margin and the strips over the bank rows (columns 9 to 18 of rows 0
to 3 and 11 to 14), where windows hold under 900 um each, and a few windows
of the logic between them. The greedy choice took draws in falling order of
what they add; the last three added 1.5%, 1.0% and 0.6%, so each further
draw would add well under 1%.

Header revisions
----------------

The changed nets of each revision (the 78 that its ECO rerouted, listed in
``eco_nets.txt`` of its build folder) lie in 15 windows, columns 1 to 5 of
rows 11 to 13, at the north-west corner of the core. Seed 1 left 9 of them
unchecked; the probed window sets showed seeds 22, 28 and 24 to cover them:

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57     83239.883     27.69%      27.69%  build/signoff/drc_header_eco_s1
      2  pass         57    41     67498.413     22.46%      50.15%  build/signoff/drc_header_eco_s22
      3  pass         57    26     38686.809     12.87%      63.02%  build/signoff/drc_header_eco_s28
      4  pass         57    19     24225.563      8.06%      71.08%  build/signoff/drc_header_eco_s24
   listed nets: 78, unchecked windows holding them: 0
   PASS drc_coverage 71.08%

The flight revision's four draws of the same seeds give the same windows,
71.07% of its wire and no unchecked window with a changed wire. Every draw
of both revisions passed.

After the slew repair (run r14) the revisions were drawn again with the same
seeds; ``runs/s16_revisions.rst`` gives the tables: every window holding one
of the 82 and 87 changed nets checked, every draw passed.

Flight stepping and 1 GHz grade (run s18)
-----------------------------------------

Seeded draws were later run on the flight stepping and the grade as well, on
the working builds of release 1.2.1, whose DEFs equal those of its release
run s17 byte for byte; the release draw of each is s17's.

The flight stepping differs from the base by its 43 ECO cells, so the base's
eleven seeds draw the same windows on it. Twelve draws check 90.04% of its
299,416 um of signal wire:

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57     98598.827     32.93%      32.93%  release run s17 (no seed)
      2  pass         57    43     56126.953     18.75%      51.68%  build/signoff/drc_flight_s1
      3  pass         57    26     38130.106     12.73%      64.41%  build/signoff/drc_flight_s12
      4  pass         57    17     23495.931      7.85%      72.26%  build/signoff/drc_flight_s28
      5  pass         57    12     13240.080      4.42%      76.68%  build/signoff/drc_flight_s25
      6  pass         57    10      9473.583      3.16%      79.84%  build/signoff/drc_flight_s4
      7  pass         57    11      8373.197      2.80%      82.64%  build/signoff/drc_flight_s27
      8  pass         57     8      6594.063      2.20%      84.84%  build/signoff/drc_flight_s10
      9  pass         57     6      6251.620      2.09%      86.93%  build/signoff/drc_flight_s3
     10  pass         57     5      4455.206      1.49%      88.42%  build/signoff/drc_flight_s23
     11  pass         57     5      2920.353      0.98%      89.39%  build/signoff/drc_flight_s20
     12  pass         57     6      1920.770      0.64%      90.04%  build/signoff/drc_flight_s30
   unchecked: 79 windows, 29835.692 um (9.96%)
   PASS drc_coverage 90.04%

The grade is a layout of its own, so its seeds were chosen as the base's
were: seeds 1 to 30 were started on it, stopped once their window files were
cut, and taken greedily after the release draw. Eleven seeded draws, run in
full, and the release draw check 90.53% of its 303,174 um of signal wire:

.. code-block:: text

   draw  status  windows   new   new wire um  new share  cumulative  folder
      1  pass         57    57     95617.515     31.54%      31.54%  release run s17 (no seed)
      2  pass         57    38     67990.116     22.43%      53.96%  build/signoff/drc_fast_s15
      3  pass         57    27     32871.697     10.84%      64.81%  build/signoff/drc_fast_s27
      4  pass         57    23     22451.256      7.41%      72.21%  build/signoff/drc_fast_s18
      5  pass         57    15     17880.962      5.90%      78.11%  build/signoff/drc_fast_s11
      6  pass         57    11      8469.772      2.79%      80.90%  build/signoff/drc_fast_s17
      7  pass         57     8      7862.874      2.59%      83.50%  build/signoff/drc_fast_s20
      8  pass         57     6      6450.500      2.13%      85.63%  build/signoff/drc_fast_s21
      9  pass         57     7      4581.258      1.51%      87.14%  build/signoff/drc_fast_s2
     10  pass         57     4      4244.773      1.40%      88.54%  build/signoff/drc_fast_s16
     11  pass         57     4      3416.483      1.13%      89.66%  build/signoff/drc_fast_s23
     12  pass         57     4      2634.455      0.87%      90.53%  build/signoff/drc_fast_s7
   unchecked: 81 windows, 28702.396 um (9.47%)
   PASS drc_coverage 90.53%

Every draw of both passed, with no marker outside the stock classes. What
stays unchecked on each is, as on the base, mostly the die margin and the
strips over the bank rows.
