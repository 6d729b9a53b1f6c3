r17: the compact's floorplans
=============================

The first layouts of the compact outline of release 3.0 (plan, Compact
outline): the base's synthesized netlist of the 2.0 RTL (commit f99777e) in a
core of 165.834 x 132.84 um, 60% starting utilization, die 23,671 um2. Three
floorplans were laid out, each a full run of ``make GRADE=compact gds`` on 8
threads (about two minutes), and judged at placement and global route before
their detailed route was read: the free rows and the fill by the spare
check's tile query (``runs/floorplan_figures.py``), the ACS fence's fill,
the placed timing of the ACS loop and the bank reads at SS (``make
placed-classes``, ideal clocks and estimated wires), the global router's
overflow, and the placement picture. Floorplan C was kept.

What the three share
--------------------

- Macros: the bank block west of the survivors, from x 42.93 to 129.81 um,
  the bank pairs back to back with their halos (4 um), channels of 8 um; the
  survivor column east of the bank block beside the 12 um egress strip,
  centred on the band; the corner-turn column stacked at 0.14 of the core
  width. The floorplan reported the band from y 47.24 to 90.88 um, 43.64 um
  inside the halos (design review R24).
- Pins placed by the floorplan's rules for the compact's edges, the north
  window at 0.16 to 0.22 of the core width.
- Blocked core area (floorplan C): macros 6,689 um2, halos 2,356 um2, bank
  channels 672 um2, survivor channel 259 um2, corner-turn channel 144 um2
  beyond the halos; 11,913 um2 of the core open.
- Free rows 11,724 um2 outside halos and channels (the base: 15,143 um2).
- Spare cells: 460 in 40 groups, tiles of 20.73 x 18.98 um; 16 tiles under
  the bank rows hold under 20% of free rows and have none. The first run
  stopped with "no room for spare nand2 in tile 0,3": the only free span of
  that tile, west of the corner-turn channel, ended between two sites, and
  the spare placer snapped the cell one site past it. It now takes the cell
  one site west; the base's placed DEF is the same byte for byte with the
  change.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - C
   * - ACS fence
     - the whole band, 84.88 x 43.64 um, 3,704 um2; the 712 registers and
       clock gates that carry the array's name
     - 9.12 x 43.64 um at the band's east end, 398 um2; the same 712 cells
       at 65%
     - 27.16 x 43.64 um at the band's east end, 1,185 um2; the array's 712
       named cells and the 4,655 cells of logic whose loads all lie in the
       array (5,367 cells, 770.2 um2) at 65%
   * - placed cells at placement, fill of free rows
     - 7,144 um2, 60.9%
     - 7,042 um2, 60.1%
     - 7,011 um2, 59.8%
   * - fence fill at placement
     - 7.8% (290 um2)
     - 67.3% (268 um2)
     - 67.8% (803 um2)
   * - placed timing: worst setup slack, ACS loop, bank reads
     - +8.6, +167.7, +749.0 ps
     - +17.6, +37.6, +745.1 ps
     - +9.7, +187.3, +749.3 ps
   * - global route after repair
     - overflow 124, mended by rerouting
     - overflow 42, mended by rerouting
     - 2 gcell edges over the adjusted capacity, each with free tracks; no
       overflow
   * - finished: cells, area, fill of free rows
     - 50,427, 7,624 um2, 65.0%
     - 48,800, 7,476 um2, 63.8%
     - 48,399, 7,483 um2, 63.8%
   * - finished: WNS, hold (flow's extraction)
     - +30.7, +6.0 ps
     - +19.6, +8.7 ps
     - +10.8, +9.5 ps
   * - finished: ACS loop
     - +159.8 ps
     - +33.4 ps
     - +55.3 ps
   * - router violations
     - 0
     - 0
     - 0
   * - tree: latency, skew (core_clk)
     - 275.5 to 312.3 ps, 36.8 ps
     - 271.7 to 301.3 ps, 29.6 ps
     - 269.3 to 325.6 ps, 56.4 ps

A, the base's rule. The placement picture showed the fence dark but for the
columns of ACS registers: the fence holds only the 712 cells that carry the
array's name, because synthesis leaves its logic unnamed, and it keeps the
other cells out. It stood 92% empty and kept about 3,400 um2 of rows from
them, so the rest of the core was packed to about 85%, and global route
overflowed by 124 after repair. Dropped for the overflow and the wasted rows.

B, the fence cut to the named cells at 65%. The band filled evenly, the
overflow fell to 42 and the placed worst slack rose, but the array's logic,
now outside a 9 um strip, stretched the ACS loop: 130 ps less at placement.
Dropped for the loop.

C, the fence taking the array's logic. The floorplan walks back from the
array's registers to every combinational cell whose loads all lie in the
array; the 770.2 um2 it finds is the plan's estimate of the array. The fence
at 65% of that puts the whole loop in one place, and the band around it is
left to the other cells. It is the only one whose global route needed no
rerouting, and it took the fewest cells. After the tree the ACS loop keeps
+55.3 ps: its launch and capture clock gates' subtrees differ by about 60 ps
(34 ps after pessimism removal) on the worst path. Kept.

Floorplan C, routed
-------------------

Sign-off's timing and electrical checks on C (``--only slack,electrical``,
2.6 minutes): SIGNOFF PARTIAL with both passed, setup +21.4 ps at SS (the
tone energy sums into the rank sorter, as in the base) and hold +8.9 ps.

``make GRADE=compact path-classes`` on C, worst setup slack at SS and hold at
FF by class:

.. code-block:: text

   SRAM enable into gate       147.8   mixer multiply               21.3
   ACS loop                     55.3   SRAM reads, decoder         759.5
   SRAM reads, corner turn     726.2   FFT work registers           35.0
   tone energy and ranks        10.8   polyphase filter             37.9
   input ports                 184.1   output ports                207.8
   hold at FF: SRAM inputs +14.1, SRAM enable into gate +127.2, input ports +19.1,
   output ports +37.6, other +9.5

SRAM clock arrival and transition at SS, by the flow's extraction:

.. list-table::
   :header-rows: 1

   * - SRAM
     - arrival
     - transition
   * - corner turn a0, a1
     - 244.0, 243.1 ps
     - 22.1, 22.0 ps
   * - corner turn b0, b1
     - 289.7, 289.7 ps
     - 22.1, 22.1 ps
   * - banks 0 to 3
     - 282.1, 255.4, 261.2, 266.9 ps
     - 22.9, 23.1, 23.0, 23.4 ps
   * - banks 4 to 7
     - 272.9, 271.8, 271.8, 271.2 ps
     - 23.1, 22.6, 22.9, 22.3 ps
   * - survivors 0, 1
     - 252.1, 253.9 ps
     - 22.0, 22.0 ps

Every SRAM stays under the 350 ps insertion-delay limit with 60 ps to spare,
and every SRAM-input hold end at FF is positive.

Pins
----

The pins of C were written into the compact's pin plan
(``flow/pins_compact.lef``, by ``flow/pin_plan.py`` from C's abstract), and
the compact was laid out again from the floorplan with the plan in force. Its
DEF differs from C's only in the 214 pins' placement status, FIXED where the
floorplan had left them PLACED; every cell and wire is the same.

Flight stepping
---------------

The unchanged flight ECO on the compact's routed database: 18 cells added,
none resized or removed, of 48,399 (0.04%, budget 1,451), 14 hold buffers and
4 slew buffers. Distance from each added cell to its end, the first cell
other than a buffer that its output reaches (``runs/flight_cells.py``): median
0.8 um, largest 44.4 um (a hold buffer at ``in_data[25]``'s input buffer,
whose end is a FIFO register 44 um in). On the base's flight stepping the
same figures are 23 cells, median 2.3 um and largest 21.2 um.

The released levels
-------------------

After the change to the floorplan script, its settings, the spare placer and
the view script, the base, the flight stepping and the 1 GHz grade were laid
out again with their views: their three DEFs equal release 2.0's byte for
byte, and every committed LEF, Liberty and SDC equals the rebuilt one.
