r19: the wide derivative's floorplans
=====================================

The first layouts of the wide derivative of release 4.0 (plan, Wide
deinterleaver macros): its own synthesized netlist (36,728 cells, four
``fakeram_256x128`` in the deinterleaver) in the compact's core of 165.834 x
132.84 um, 60.0% starting utilization, die 23,671 um2. Three floorplans were
laid out, each a full run of ``make GRADE=wide gds`` on 8 threads (2.0 to 2.9
minutes), and judged at placement and global route before their detailed
route was read: free rows and fill by the spare check's tile query
(``runs/floorplan_figures.py``), the ACS fence's fill, the placed timing of
the ACS loop and the bank reads at SS (``make GRADE=wide placed-classes``),
the router's overflow, the placement picture, and the open router's
congestion map of each tree's DEF (``flow/congestion.tcl`` and
``runs/congestion_map.py``, gcells of 0.57 um, the flow's layers and
adjustment) at the two channel exits (the 10 um of band above each pair's
channel), over the ACS fence and along the band's lower edge. Floorplan B was
kept, and its tree was then mended for the ACS loop (B2 in the table of
runs).

What the three share
--------------------

- The four 256x128 on the south edge as two pairs, each mirrored about its
  pin channel (R180 west of it, MX east of it), the pairs back to back with
  their halos (4 um). The read pins lie at the band end of each pin edge and
  the clock pin at the core edge. The banks moved up two rows to put their
  pins on the M4 tracks, so the band above them runs from y 89.24 um to the
  core's top edge, 46.30 um.
- The survivor column east of the bank block beside the 12 um egress strip,
  centred on the band (y 88.56 to 135.00 um); the stacked corner-turn column
  west of the bank block; the ACS fence of the compact's floorplan C (the
  array's 5,371 cells, 771.0 um2, at 65%: 25.6 x 46.3 um).
- Spare cells: 449 in 39 groups in A, 460 in 40 in B and C (0.96% of the
  finished cells).
- The spare placer put two spares of a group on top of each other in A: a
  span left beside a spare flop, in a row cut short by the corner-turn
  column's halo, was narrower than the next cell, and the cell was placed
  over the flop. Spans narrower than the cell are now passed over.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - C
   * - bank channels, fence
     - 12 um, at the band's east end
     - 8 um, at the band's east end
     - 8 um, centred between the two exits
   * - bank block x, corner-turn column
     - 34.93 to 129.81 um; column at 0.126 of the width, two halos from
       the banks
     - 42.93 to 129.81 um (the compact's); column at the compact's 0.14
     - as B
   * - pins
     - the compact's pin plan, less the 17 south pins (``scan_en``,
       ``scan_out``) that the west bank stood behind, placed by the rules
     - the compact's pin plan, all 107
     - as B
   * - free rows, placed fill
     - 11,318 um2, 62.0%
     - 11,983 um2, 58.6%
     - 11,983 um2, 58.6%
   * - fence fill at placement
     - 67.5%
     - 67.9%
     - 67.8%
   * - placed timing: worst setup, ACS loop, SRAM reads (decoder)
     - +12.4, +157.3, +628.8 ps
     - +8.2, +167.1, +737.5 ps
     - +6.0, +159.6, +724.5 ps
   * - router: gcell edges over the adjusted capacity, first route and after
       repair
     - 20 and 8, all with free tracks; overflow of 2 rerouted
     - 9 and 2, all with free tracks; overflow of 1 rerouted
     - none
   * - congestion map: gcells at 100%, at 90% or more
     - 245, 10,333
     - 219, 8,962
     - 211, 9,064
   * - exits, west and east: mean, gcells at 90% or more
     - 72.7% and 80.0%; 17 and 55 (12 um wide)
     - 72.5% and 79.4%; 7 and 13
     - 69.0% and 78.0%; 7 and 20
   * - gcells at 90% or more over the fence, along the band's lower edge
     - 436, 402
     - 155, 168
     - 190, 176
   * - channels' mean, west and east
     - 49.6%, 48.7%
     - 53.3%, 49.8%
     - 51.6%, 49.8%
   * - tree (the builder's estimate)
     - 292.6 to 333.2 ps
     - 267.4 to 316.5 ps
     - 287.9 to 342.9 ps
   * - finished: cells, area, fill of free rows
     - 48,267, 7,464 um2, 65.9%
     - 47,885, 7,446 um2, 62.1%
     - 47,854, 7,436 um2, 62.1%
   * - finished: WNS, hold (flow's extraction); router violations
     - +28.9, +6.2 ps; 0
     - +35.9, +9.3 ps; 0
     - +38.6, +9.5 ps; 0

A, 12 um channels, the deepest that the arrangement allows (design review
R28). The channels stayed half used (mean 49%, no gcell at 100%): most of the
534 wires of each pair leave over the macros on M5 to M7 whatever the depth,
and the heat gathers at the exits and along the band's lower edge, where
those wires turn. The deeper channels cost 665 um2 of rows, pushed the
corner-turn column west of the compact's place, and put the west bank in
front of the compact's south pins. Dropped.

B, 8 um channels. The bank block returns to the compact's x, so the compact's
pin plan and corner-turn column fit unchanged, and the rows gain 665 um2. The
exits were no hotter than at 12 um, and the map as a whole cooler. The east
exit, which opens under the fence's south-west corner, is the hotter one.

C, B with the fence centred between the exits, to test whether the fence
heats the east exit. It does not: the exit stayed as hot and the map is the
same as B's within a few per cent. The router reported no edge over its
capacity, against B's 9 and 2 with free tracks. The fence away from the survivors costs
the ACS loop 7.5 ps at placement and the survivors' write data about 40 um of
wire. C was at first read as the better one, from a congestion map made with
the supply grid's wires taken out (as the picture script does for a clear
picture), which showed C with fewer hot gcells than B (38 at 100% against
61). With the grid
kept, as the router sees it, the two are alike, so C was dropped and B, the
compact's fence rule unchanged, was kept.

Floorplan B's tree
------------------

After the tree the ACS loop of B had +54.6 ps at SS against +176.0 ps in C.
The worst path runs from group 0 to group 4 of the array:

.. code-block:: text

   51.3  122.6 ^ clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_L)
   47.9  170.5 ^ clkbuf_leaf_12_core_clk/Y (BUFx8_ASAP7_75t_L)
   34.6  205.1 ^ u_viterbi.u_acs_array.g_group[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    1.3  295.8 ^ u_viterbi.u_acs_array.g_state[0].u_acs.metric[0]$_DFF_P_/CLK
   ...
   51.5 1225.3 ^ clkbuf_leaf_2_core_clk/Y (BUFx12_ASAP7_75t_L)
   34.4 1259.7 ^ u_viterbi.u_acs_array.g_group[4].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    1.1 1339.6 ^ u_viterbi.u_acs_array.g_state[32].u_acs.metric[1]$_DFF_P_/CLK
    8.5 1318.1   clock reconvergence pessimism
          54.6   slack (MET)

The tree builder hung the gates of groups 0, 3 and 7 one buffer deeper than
the other five, so their flops came about 40 ps late, and the loop's launch
and capture arrivals differed by 67.2 ps, 58.7 ps after pessimism removal.
The tree step now takes, for each name pattern in ``clock_level_gates``,
every matching gate that arrives over ``clock_level_tolerance`` (20 ps) after
the earliest of the set and moves it onto the earliest one's tree net, and
removes the tree buffers that this leaves without a load. The derivative's
settings name the ACS array's group gates; the released levels name none.

Two bounds of the tree builder were tried first and dropped: ``-max_skew
30`` balanced the array (+175.1 ps) but raised every arrival by about 60 ps,
so insertion delay reached 353.3 ps against 350 and WNS fell to +25.3 ps;
``-may_skew 10`` built the same tree as before, because the builder had not
skewed the gates on purpose.

By the flow's extraction at SS, clock arrivals without derates:

.. list-table::
   :header-rows: 1

   * - figure
     - B as built
     - B, gates at one level
   * - ACS groups' gates
     - 122.7 to 163.8 ps
     - 125.0 to 129.9 ps
   * - ACS groups' flops, mean by group
     - 251.6 to 290.2 ps
     - 238.8 to 267.2 ps
   * - worst ACS loop path (group 0 to group 4)
     - +54.6 ps, 58.7 ps apart after pessimism removal
     - +148.9 ps, 21.1 ps apart
   * - tone energy, ``operand`` gate and ``pair[3]`` gate: gate to flops
     - 92.8, 90.1 ps
     - 94.8, 89.8 ps
   * - worst tone energy path
     - +42.0 ps
     - +30.4 ps
   * - router: gcell edges over the adjusted capacity, first route and after
       repair
     - 9 and 2, all with free tracks; overflow of 1 rerouted
     - 6 and 1, all with free tracks; overflow of 6 rerouted
   * - WNS, hold; cells
     - +35.9, +9.3 ps; 47,885
     - +30.4, +9.2 ps; 47,811
   * - insertion delay (own check)
     - 306.3 ps
     - 297.3 ps

The tone energy sums' launch and capture gates hang at one level with
subtrees 5 ps apart, so they were left alone. Their path lost 11.6 ps to
placement and repair after the tree rather than to the clock.

Floorplan B, routed
-------------------

Sign-off's timing and electrical checks (``--only slack,electrical``, logs in
``build/signoff/wide_se``, 4.1 minutes): SIGNOFF PARTIAL with both passed,
setup +37.7 ps and hold +9.4 ps.

``make GRADE=wide path-classes``, worst setup slack at SS and hold at FF by
class:

.. code-block:: text

   SRAM enable into gate       303.4   mixer multiply               31.6
   ACS loop                    148.9   SRAM reads, decoder         772.7
   SRAM reads, corner turn     756.4   FFT work registers           43.5
   tone energy and ranks        30.4   polyphase filter             44.4
   input ports                 131.6   output ports                226.9
   hold at FF: SRAM inputs +11.6, SRAM enable into gate +126.8, input ports +24.5,
   output ports +17.5, other +9.2

SRAM clock arrival and transition at SS, by the flow's extraction without
derates:

.. list-table::
   :header-rows: 1

   * - SRAM
     - arrival
     - transition
   * - corner turn a0, a1
     - 235.9, 235.5 ps
     - 23.0, 22.4 ps
   * - corner turn b0, b1
     - 240.1, 240.7 ps
     - 22.1, 22.2 ps
   * - banks 0 to 3
     - 256.7, 252.5, 256.1, 254.3 ps
     - 23.1, 22.4, 23.3, 22.6 ps
   * - survivors 0, 1
     - 252.9, 252.4 ps
     - 22.4, 22.3 ps

The ten SRAM gates stand two to a tree net. Those of banks 0 and 1 took taps
in the strip west of the bank block, 55 and 53 um from their clock pins, and
those of banks 2 and 3 taps of registers placed in the east pair's channel,
71 and 70 um away; the floorplan check allows 90 um.

Flight stepping
---------------

The unchanged flight ECO: 26 cells added, none resized or removed, of 47,811
(0.05%, budget 1,434), 8 hold buffers and 18 slew buffers, 17 of them on the
write data of the survivors and of one corner-turn macro. Distance from each
added cell to its end (``runs/flight_cells.py``): median 4.9 um, largest
28.7 um. Setup +30.4 ps and hold +5.1 ps by the flow's extraction.

``make GRADE=wide checks`` passed on both levels: floorplan 59.8, insertion
delay 297.3 ps, clock transition 66.6 ps, SLVT 5.81%, hold buffers 4.22% and
4.23%, scan shift 16/16, views. ``make check-wide-floorplan`` passes on the
placed design and sees it fail, as it must, against the compact's settings
(macro count, pin channel, macro positions, spare cells).

The released levels
-------------------

With the changes to the floorplan script, its settings, the spare placer, the
tree step and the path classes, the base, the compact, the 1 GHz grade and
both flight steppings were laid out again from their release 3.0 netlists:
every stage's DEF equals the clean rebuild of release 3.0 byte for byte.

Not run: the whole sign-off, DRC coverage seeds and hand-off views beyond the
own checks' use, and a pin plan of the derivative's own, which it does not
need because every pin of the compact's plan fits.
