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
  the north edge (from the spine), ``scan_*`` on the south edge.
- Signal pins and routing use M1 to M7 only. M8 and M9 carry the supply, and
  the M9 straps are the block's VDD and VSS pins. The chip grid joins them on
  M9 or from above.
- The block must not be rotated by 90 degrees, because its SRAMs' M4 pins
  would then run against the layer direction; mirrored copies are fine.

Clocks and reset
----------------

- ``core_clk`` 900 MHz. The block's insertion delay is at most 350 ps to
  every sink, SRAMs and gated leaves included, so the router's and the
  channelizer's port registers can be timed off the same spine. The Liberty
  view gives the exact latency per corner.
- ``fe_clk`` 800 MHz from the channelizer, asynchronous to ``core_clk``. It
  must run while ``core_rst_n`` is low and for 24 ``fe_clk`` cycles after,
  because the ``fe_clk`` side of the ingress FIFO is reset through a request
  and echo handshake and has no reset pin of its own.
- ``core_rst_n`` is synchronous to ``core_clk``, active low, at least two
  cycles long. It is registered twice just inside the north edge.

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

Views
-----

``make views`` writes the hand-off set from the routed database: GDS, LEF
abstract, Liberty for SS, TT and FF (each written in a session with one corner
loaded, so the fast view keeps the fast clock-to-output), the Verilog netlist,
SPEF and the SDC of each mode. The SRAMs have typical-only timing views, so
figures that rest on them carry a 10% derate and are estimates.
