Integration notes
=================

Saimaa-DEMOD is a hard block of the payload processor, one per uplink beam.
This note lists what the chip top needs to place, connect and time sixteen
copies. The port functions and formats are in the interface note.

Outline and pins
----------------

- Die 185.166 x 149.310 um, core 179.766 x 143.910 um, fixed since RTL
  freeze. Pins: ``in_*`` and ``fe_clk`` on the west edge (the channelizer
  abuts there), ``out_*`` on the east edge, ``core_clk`` and ``core_rst_n`` on
  the north edge (from the spine), ``scan_*`` on the south edge. Pins are on
  M4 at the west and east edges and on M5 at the north and south edges.
- Signal pins and routing use M1 to M7 only. M8 and M9 carry the supply, and
  the M9 straps are the block's VDD and VSS pins. The chip grid joins them on
  M9 or from above.
- The block must not be rotated by 90 degrees, because its SRAMs' M4 pins
  would then run against the layer direction; mirrored copies are fine.

Clocks and reset
----------------

- ``core_clk`` 900 MHz, or 1 GHz for the grade at the end of this note. The
  block's insertion delay is at most 350 ps to every sink, SRAMs and gated
  leaves included, so the router's and the channelizer's port registers can
  be timed off the same spine. The Liberty view gives the exact latency per
  corner.
- ``fe_clk`` 800 MHz from the channelizer, asynchronous to ``core_clk``. It
  must run while ``core_rst_n`` is low and for 24 ``fe_clk`` cycles after,
  because the ``fe_clk`` side of the ingress FIFO is reset through a request
  and echo handshake and has no reset pin of its own.
- ``core_rst_n`` is synchronous to ``core_clk``, active low, at least ten
  cycles long, and does not fall again until 24 ``fe_clk`` cycles after it
  rose. It is registered twice just inside the north edge.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, not from
the pin, because both neighbours time their ports off the same spine.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``in_valid``, ``in_hdr``, ``in_data``
     - ``fe_clk``
     - input delay 560 ps
   * - ``in_ready``
     - ``fe_clk``
     - output delay 560 ps (assumed; the channelizer gives none)
   * - ``out_*``
     - ``core_clk``
     - output delay 555 ps
   * - ``out_ready``
     - ``core_clk``
     - input delay 555 ps
   * - ``core_rst_n``
     - ``core_clk``
     - input delay 550 ps
   * - ``scan_*``
     - either, 100 MHz in shift
     - 30% of the period on each side

Every input goes into flops close to its pin, and every output leaves from a
flop, except ``out_valid``, which is also gated by the block's registered
reset so that no word leaves while the egress is in reset.

Test
----

Sixteen scan chains of the kit scan flop, which has only an inverting output,
so the chains invert. Chains 0 to 14 shift on ``core_clk`` and chain 15 on
``fe_clk``; the test program holds ``scan_en`` at 1 and runs both clocks at
100 MHz. ``scan_en`` also enables every clock gate through its test enable.

Power
-----

The block's own static IR drop is held to 2% of the supply on each rail, with
1.5, 1.0 and 0.4 mW added for each 256x64, 128x64 and 64x28 SRAM. The chip
grid's drop to the block's M9 pins comes on top of that, so the chip budget
must leave room for both.

The workload power of the sign-off runs is mostly the SRAMs', and most of
that is their clock pins: the kit's SRAM Liberty gives 1.345 pJ of internal
energy on each clock edge with no condition on the chip enable, so each of
the 14 macros is charged on every cycle whether it is accessed or not. The
per-macro figures above are added on top. The logic, the clock tree and the
leakage of the standard cells take about a sixth of the total. Split by
``runs/power_split.py`` from the runs' per-instance power, in mW:

.. list-table::
   :header-rows: 1

   * - part
     - 900 MHz, base (run s10)
     - 1 GHz grade (run s11)
   * - SRAM clock-pin internal power, 14 macros
     - 33.88 (2.42 a macro)
     - 37.69 (2.69 a macro)
   * - SRAM leakage and pin switching
     - 1.86
     - 1.86
   * - per-macro figures added by the analysis
     - 15.60
     - 15.60
   * - SRAMs together
     - 51.34
     - 55.15
   * - clock tree
     - 2.06
     - 2.35
   * - registers
     - 3.24
     - 3.35
   * - combinational logic
     - 5.18
     - 5.53
   * - logic, clock tree and leakage together
     - 10.48
     - 11.23
   * - workload power
     - 61.83
     - 66.38

The flight stepping's split equals the base's to 0.01 mW (run s10). The
SRAM figures rest on the kit's typical-only views, so they are estimates; a
memory whose Liberty charges the clock pin only while enabled would lower
the SRAM part with the access rate.

Views
-----

``make views`` writes the hand-off set of each stepping and of the 1 GHz
grade from its routed database, into ``build/saimaa_demod/views/`` (base),
``build/saimaa_demod_flight/views/`` (flight) and
``build/saimaa_demod_fast/views/`` (grade):

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - layout
     - ``saimaa_demod.gds``
     - no
   * - abstract
     - ``saimaa_demod.lef``
     - ``views/base/``, ``views/flight/``, ``views/fast/``
   * - timing models at SS, TT and FF
     - ``saimaa_demod_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``views/base/``, ``views/flight/``, ``views/fast/``
   * - constraints of the ``func`` and ``shift`` modes
     - ``saimaa_demod_func.sdc``, ``saimaa_demod_shift.sdc``
     - ``views/base/``, ``views/flight/``, ``views/fast/``
   * - netlist and parasitics
     - ``saimaa_demod.v``, ``saimaa_demod.spef``
     - no

Each LEF, Liberty and SDC is written by ``flow/views.tcl`` in a session of
its own. Each Liberty model is written with only its corner loaded, so the
fast model keeps the fast clock-to-output and does not hide hold at the top.
The models leave out the port driver, which a model would count into every
arc, and leave ``scan_en`` free, so that they hold the arcs of both modes at
the functional periods. Each mode's SDC is the sign-off constraint file of
that mode with its port budgets resolved against the layout's clock arrivals
(``-reference_pin``); the flight stepping's SDCs carry its 10 ps of hold
uncertainty and 120 ps data transition limit. The first line of each file
says which target wrote it. ``make update-views`` copies the LEF, Liberty and
SDC files into ``views/``, and the sign-off command's rebuilt check compares
the committed copies with the ones just built on every whole run.

The flight stepping has its own netlist, parasitics and models, because of
its ECO cells (23 on the release-2.0 base). Its LEF differs from the base's only in its first line, and
its port arcs from the base's by at most 0.1 ps, because the ECO cells sit
inside the block, off the port paths.

Releases 1.2 and 1.2.1 also had sets for their two header check revisions,
which rebuild from commit b120c00 (release 1.2.1). From release 2.0 the header check is in the
RTL and the SRAM clocks are gated inside the block; neither changes a port or
a pin, and every build's pins are placed from the pin plan taken from release
1.2.1's base abstract (``flow/pins.lef``), so each abstract's pins equal the
base's, which ``checks/views.py --pins-as`` holds on the grade. The spare
cells lie inside the block and change no abstract. The tables below are from
the release-1.1 layouts; the release-2.0 margins are in the README.

The SRAMs have typical-only timing views, so figures that rest on them carry
a 10% derate and are estimates.

What the views give
~~~~~~~~~~~~~~~~~~~

Read by ``checks/views.py`` (``make checks``) in the release run s10 of
commit 3049eaf, from the views that the run rebuilt of layout r08 and its
flight ECO, which equal the committed ones. The check holds the LEF to the plan (size, each signal pin on
its edge and layer, clock pins marked as clocks, supply pins on M9), the
models to the LEF's pins, FF faster than TT and TT than SS, and each port's
arcs to the budget that its mode's SDC gives it. Tables are read at 20 ps of
input transition and 4 fF of output load; times in ps from the clock pin.

Insertion delay, early and late clock tree paths of the models:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 199.3 / 302.8
     - 148.1 / 226.1
     - 116.5 / 181.2
   * - ``fe_clk``
     - 109.4 / 131.0
     - 81.3 / 98.0
     - 64.9 / 79.2

The models' tree paths carry no OCV derate. With the constraints' 5% derate,
the insertion-delay check reads 333.7 ps at SS to the latest sink, the clock
pin of SRAM bank 2 (317.8 ps without the derate), against the limit of
350 ps. The two steppings agree to 0.01 ps.

Worst arc of each interface, SS / TT / FF, and the smallest margin that it
leaves against the budget of the integration note (setup at SS, hold at any
corner, with the stepping's hold uncertainty):

.. list-table::
   :header-rows: 1

   * - interface
     - worst arc
     - SS / TT / FF
     - setup margin
     - hold margin, base / flight
   * - ``in_valid``, ``in_hdr``, ``in_data`` on ``fe_clk``
     - setup; hold
     - 235.2 / 155.5 / 112.8; 29.1 / 29.0 / 28.1
     - 304.5
     - 38.9 / 33.9
   * - ``in_ready`` on ``fe_clk``
     - clock to output, late; early
     - 253.9 / 180.6 / 139.1; 234.3 / 168.8 / 130.0
     - 526.3
     - 53.0 / 48.0
   * - ``core_rst_n`` on ``core_clk``
     - setup; hold
     - -28.2 / -35.1 / -34.9; 102.1 / 88.5 / 77.8
     - 308.2
     - 66.0 / 61.0
   * - ``out_ready`` on ``core_clk``
     - setup; hold
     - 102.4 / 64.5 / 42.1; 98.0 / 77.5 / 66.0
     - 172.5
     - 77.8 / 72.8
   * - ``out_*`` on ``core_clk``
     - clock to output, late; early
     - 529.7 / 376.8 / 289.9; 421.0 / 302.4 / 233.7
     - 247.3
     - 79.8 / 74.8
   * - ``scan_in``, ``scan_en`` on ``core_clk`` (shift)
     - setup; hold
     - 253.3 / 168.2 / 128.1; 174.9 / 128.1 / 100.6
     - 6,465.6
     - 43.3 / 38.3
   * - ``scan_out[0:14]`` on ``core_clk`` (shift)
     - clock to output, late; early
     - 498.5 / 355.7 / 272.9; 327.9 / 239.9 / 188.2
     - 6,722.6
     - 34.4 / 29.4
   * - ``scan_in[15]``, ``scan_en`` on ``fe_clk`` (shift)
     - setup; hold
     - 208.5 / 149.2 / 119.9; 50.6 / 31.4 / 17.3
     - 6,641.3
     - 49.7 / 44.7
   * - ``scan_out[15]`` on ``fe_clk`` (shift)
     - clock to output, late; early
     - 357.4 / 249.8 / 189.5; 330.7 / 233.6 / 177.1
     - 6,732.9
     - 100.1 / 95.1

The budgets count from the mean arrival at the block's registers, which the
model does not give; the check takes it as the midpoint of the early and late
tree paths, so the margins are estimates within some tens of ps. Sign-off
times the same ports exactly from the layout, and they meet their budgets
there. The hold margins are smallest at FF, as expected, and every margin is
positive at every corner in both steppings. The smallest, 29.4 ps on the
flight stepping's ``scan_out[9]`` at FF, is on a 100 MHz shift path.

1 GHz grade
-----------

The 1 GHz grade (``views/fast/``) is the same RTL closed with ``core_clk`` at
1.000 ns, as a drop-in for the same place in the chip top. Its outline,
supply pins and every signal pin's layer and shape equal the base's, which
``checks/views.py --pins-as views/base/saimaa_demod.lef`` holds on every
build; its obstructions, models and SDCs are its own, so the top takes all
of its views, not the LEF alone. ``fe_clk``, the scan shift and every port
budget stay as above, so at 1 GHz the outputs keep 445 ps inside the block
instead of 556 ps. The scan ports' functional budget is 30% of the period,
300 ps.

Read by ``checks/views.py`` (``make checks GRADE=fast``) from the views of
layout r09 that run s11 compared with the committed ones. Insertion delay,
early and late tree paths of the models:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 203.4 / 292.3
     - 147.4 / 217.7
     - 115.7 / 174.8
   * - ``fe_clk``
     - 113.7 / 133.4
     - 84.0 / 100.2
     - 67.0 / 81.0

With the constraints' 5% derate the insertion-delay check reads 321.5 ps at
SS to the latest sink. Worst arc of each interface and its margins, read as
for the base:

.. list-table::
   :header-rows: 1

   * - interface
     - worst arc
     - SS / TT / FF
     - setup margin
     - hold margin
   * - ``in_valid``, ``in_hdr``, ``in_data`` on ``fe_clk``
     - setup; hold
     - 255.6 / 168.2 / 122.4; 64.3 / 49.6 / 41.4
     - 280.9
     - 27.6
   * - ``in_ready`` on ``fe_clk``
     - clock to output, late; early
     - 297.4 / 209.7 / 158.8; 277.5 / 196.8 / 149.7
     - 486.2
     - 70.7
   * - ``core_rst_n`` on ``core_clk``
     - setup; hold
     - -45.5 / -43.7 / -39.3; 118.9 / 94.9 / 80.4
     - 217.7
     - 59.8
   * - ``out_ready`` on ``core_clk``
     - setup; hold
     - 20.9 / 14.7 / 11.5; 146.9 / 106.4 / 83.9
     - 146.2
     - 56.3
   * - ``out_*`` on ``core_clk``
     - clock to output, late; early
     - 469.6 / 332.6 / 254.6; 392.4 / 281.9 / 218.2
     - 193.2
     - 67.9
   * - ``scan_in``, ``scan_en`` on ``core_clk`` (shift)
     - setup; hold
     - 283.4 / 204.7 / 164.5; 150.6 / 114.6 / 90.0
     - 6,438.8
     - 50.2
   * - ``scan_out[0:14]`` on ``core_clk`` (shift)
     - clock to output, late; early
     - 504.7 / 355.9 / 270.5; 334.0 / 243.3 / 190.7
     - 6,713.1
     - 40.4
   * - ``scan_in[15]``, ``scan_en`` on ``fe_clk`` (shift)
     - setup; hold
     - 200.7 / 138.8 / 107.2; 16.0 / 11.2 / 15.0
     - 6,645.7
     - 54.0
   * - ``scan_out[15]`` on ``fe_clk`` (shift)
     - clock to output, late; early
     - 342.2 / 241.7 / 184.2; 318.5 / 225.8 / 172.7
     - 6,751.4
     - 93.7

The smallest margin, 27.6 ps, is the ingress hold at FF; sign-off times the
same ports exactly from the layout and they meet their budgets there
(run s11: output setup +169.1 ps at SS, output hold +49.7 ps at FF).

Compact outline
---------------

From release 3.0 the block also comes in a compact outline
(``views/compact/`` and, with its flight ECO, ``views/compact_flight/``):
the same RTL, synthesized netlist, ports, clocks, modes, port budgets and
targets in a die of 171.234 x 138.240 um (core 165.834 x 132.840 um,
23,671 um2), 14.4% less than the base's. It is not a drop-in for the base's
footprint:

- Pins keep their edges and layers (``in_*`` and ``fe_clk`` west on M4,
  ``out_*`` east on M4, ``core_clk`` and ``core_rst_n`` north on M5,
  ``scan_*`` south on M5), but stand at the compact's own places, held by
  its pin plan ``flow/pins_compact.lef``, placed by the floorplan's rules
  for the compact's edges: the west pins at y 74.41 to 82.09 um, the east
  pins at y 87.47 to 90.83 um (within the decoder band), ``core_clk`` and
  ``core_rst_n`` at x 39.08 and 39.18 um, ``scan_in`` at x 6.73 to 8.17 um
  and ``scan_en`` and ``scan_out`` at x 37.36 to 38.89 um. The chip top
  takes the compact's own abstract.
- The supply pins are the M9 straps at the base's 21.6 um pitch; the block's
  own static IR drop is 1.29% on VDD and 1.31% on VSS at the workload power
  (run s21), against 1.16% and 1.18% in the base, with the worst at the
  corner-turn column.
- Insertion delay at SS is at most 322.5 ps to every sink by the project's
  check, and each SRAM's clock arrives between 243.1 and 289.7 ps (run
  r17). The views check reads a smallest port margin of 25.1 ps on the
  compact and 20.1 ps on its flight stepping (run s21).
- The block must not be rotated by 90 degrees, as the base; mirrored copies
  are fine.

Wide-macro derivative
---------------------

From release 4.0 the block also comes as the wide derivative
(``views/wide/`` and, with its flight ECO, ``views/wide_flight/``). Its
deinterleaver keeps the metrics in four ``fakeram_256x128`` in place of eight
``fakeram_256x64``, so a slice has 10 SRAM macros instead of 14 (64 fewer on a
16-slice chip) and four SRAM clock gates fewer. Ports, packets, function,
clocks, modes, port budgets and targets are those of the released levels,
and the frame latency is two cycles longer (266 to 267 cycles, within the
270-cycle bound). Its outline is the compact's, a die of 171.234 x 138.240 um
(core 165.834 x 132.840 um, 23,671 um2):

- The pins stand exactly where the compact's do, held by the compact's pin
  plan ``flow/pins_compact.lef``, so the derivative's abstract can replace
  the compact's in a chip floorplan. Inside, the four macros stand in one row
  on the south edge (run r19), and the decoder, the ACS array and the egress
  lie north of them.
- The supply pins are the M9 straps at the base's 21.6 um pitch. The block's
  own static IR drop is 1.31% on the worse rail at the workload power, the
  compact's figure, because the SRAM power that the analysis takes is the
  same (4 x 3.0 mW for the 256x128).
- Insertion delay at SS is at most 297.3 ps to every sink by the project's
  check, and each SRAM's clock arrives between 235.5 and 256.7 ps (run r19).
  The views check reads a smallest port margin of 31.8 ps on the derivative
  and 26.8 ps on its flight stepping.
- The workload power is 36.3 mW, 1.2 mW under the compact's, from 152 macro
  accesses a frame instead of 272 and four macros fewer.
- The block must not be rotated by 90 degrees; mirrored copies are fine.
