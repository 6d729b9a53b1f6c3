r11: spare cells in every build
===============================

Release 1.2 puts a group of spare cells into every tile of the core that
holds rows (``doc/plan.rst``, Spare cells). The base, the flight stepping (its
ECO script rerun unchanged on the new base database) and the 1 GHz grade
were rebuilt from the frozen RTL with ``flow/spares.tcl`` in the placement
stage, at commit dce6dec.

The spare stage
---------------

After global placement and the scan stitch, the stage splits the core into
9 x 7 tiles of 19.97 x 20.56 um and measures the free rows of each, outside
macros with their halos, the pin channels and the taps. The 44 tiles with at
least 20% free rows get a group at the free sites nearest their centre:

.. code-block:: text

   spare cells: 506 in 44 groups, tiles of 19.97 x 20.56 um; no group in tiles 3,3 5,0 5,1 5,5 5,6
   6,0 6,1 6,5 6,6 7,0 7,1 7,3 7,4 7,5 7,6 8,0 8,1 8,5 8,6

The 19 tiles without a group lie over the bank rows, the survivor column
and the corner-turn column. The floorplan check measures the same tiles
independently and finds a full group in each of the 44:

.. code-block:: text

   ok   spare cells      506 spares (22 flops, 0 in use) in 44 tiles; 44 of 63 tiles hold 20 % rows or more

The first threshold, 25%, gave 39 groups and 449 spares, and two tiles lay
within a point of it by the check's measure and the flow's, so it was set to
20%, where the nearest tiles lie at 16% and 22%.

The first sign-off run on the new base (stopped) failed its parasitics
check on all 44 tie nets: each net had the name of its tie cell, so the
timer read the SPEF's node ``spare_0_0_tie:159`` as a pin of that cell and
dropped it. The nets are now named ``spare_C_R_low``.

What moved against release 1.1
-------------------------------

The spares are fixed before legalization, so every later stage sees other
cell places, and the layouts differ from release 1.1's throughout. At the
finish stage, with the flow's extraction at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1 (r08)
     - base 1.2
     - grade 1.1 (r09)
     - grade 1.2
   * - setup WNS
     - +37.4 ps
     - +20.8 ps
     - +25.3 ps
     - +35.9 ps
   * - hold WNS
     - +8.7 ps
     - +8.8 ps
     - +9.3 ps
     - +9.2 ps
   * - placed cells (spares included)
     - 49,100
     - 49,333 (506 spares)
     - 49,538
     - 49,572 (506 spares)
   * - cell area
     - 7,497 um2
     - 7,504 um2
     - 7,565 um2
     - 7,583 um2

The base has 273 fewer cells besides its spares, because repair and hold
fixing on the new placement needed fewer buffers; setup moved by 16.6 ps on
the base and 10.6 ps on the grade, both ways, which is the spread of a
rebuild with other places, not a trend. The flight ECO added 43 cells to the
new base (19 to release 1.1's), all hold buffers, 0.09% of its cells against
a budget of 3%.

The project's own checks on the new base (``make checks``):

.. list-table::
   :header-rows: 1

   * - check
     - base 1.1
     - base 1.2
   * - core_clk insertion delay
     - 333.7 ps
     - 325.6 ps
   * - clock transition at SS
     - 66.0 ps
     - 67.5 ps
   * - SLVT share
     - 6.42%
     - 7.80%
   * - hold buffers, share of cell area
     - 5.01%
     - 5.04%
   * - views, smallest margin
     - 34.4 ps
     - 33.8 ps

Sign-off figures of the three builds are in the release run's record
(``runs/s15_release.rst``).
