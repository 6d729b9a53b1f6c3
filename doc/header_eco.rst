Header check revision
=====================

The ingress FIFO holds 16 words of 33 bits in flops. If the header bit of a
stored data word is upset, its two samples turn into a header whose type is
the top nibble of Q1. Up to release 1.1 such a word inside a hop is either
dropped (types 0 and 4 to 15), which shifts the rest of the hop by two samples,
or acted on (types 1 to 3), which cuts the hop, writes a random frequency word
or queues a status packet. The header check revision closes that gap on both
900 MHz steppings as a metal-only change of their signed-off layouts.

The rule
--------

Inside an open hop, that is after a hop header and before its 512th data word,
a header word whose reserved bits are not all 0 is taken as a data word. Its
32 bits are the hop's next two samples, and it counts toward the 512. Outside
an open hop nothing changes. The reserved bits are those that the type does
not use:

.. list-table::
   :header-rows: 1

   * - type
     - reserved bits
     - chance that a random data word passes as this header
   * - 1, hop header
     - ``[20:16]``
     - 1 in 32
   * - 2, configuration
     - ``[27:22]``, ``[15:12]``
     - 1 in 1,024
   * - 3, status request
     - ``[27:16]``
     - 1 in 4,096
   * - every other type
     - ``[27:0]``
     - none that matters

The specification (interface, "Ingress words" and "Hop framing") states the
rule. The event is not counted, because a counter would need 16 more flops.

What the rule leaves uncovered
------------------------------

A genuine header whose reserved bit is upset inside an open hop is now taken
as data. A configuration word or a status request is then lost and the rest
of the hop shifts by two samples, and a hop header that should cut the hop
does not. Such a word is far rarer than an upset data word, because data
words are 512 of every 513 words. A hop header with a reserved bit set that
arrives between hops still opens its hop, as before.

Ports and function
------------------

No port changes, and no register is added, removed or renamed. The only change
of function is the header flag that ``hop_control`` decodes: ``fifo_hdr`` is
replaced by ``word_is_header = fifo_hdr & ~(hop_open_q & reserved_set)`` from
a new module ``header_check``. The counters of the status packet, the egress
format and every timing arc of the block stay as they were.

How the patch is applied
------------------------

The frozen RTL, model, testbench, specification and test cases stay as they
are, so that make still rebuilds releases 1.0 to 1.2 from them. The revision's
sources are the patches in ``eco/header/``, which ``make header-sources``
applies with no fuzz to copies in ``build/header/`` (``eco/header.mk``). The
patched model generates two new cases, ``header_between`` and
``header_inside``, next to copies of the frozen ones, and the design
description ``designs/saimaa_demod_header_eco.json`` names the patched files, so
that the bench, gate simulation, coverage and mutants of both revisions run on
them. ``make header-synth`` synthesizes the patched RTL as the base is
synthesized, and the equivalence proof of both revisions is against that
netlist.

How the layout is changed
-------------------------

``make header-eco`` and ``make flight-header-eco`` run the same scripts on the
base's and on the flight stepping's routed database:

1. ``tools/cone_synth.tcl`` synthesizes ``eco/header_cone.v``, which wraps
   ``header_check`` with the inverted outputs of the registers as inputs and
   an inverted flag as output, from the spare groups' gates alone. It gives
   33 gates: 12 NAND2, 7 NOR2, 5 NAND3, 4 INV, 2 AOI21, 2 OAI21 and 1 NOR3.
2. ``eco/header.tcl`` finds the registers ``fifo_hdr_q``, ``hop_open_q`` and
   ``fifo_data_q`` by name, and maps the gates in the order of their inputs
   onto the nearest free spare, free meaning every input still on its
   group's tie cell. A gate may also go onto a spare that gives its function
   with its other inputs left low (a NAND2 onto an AOI21 or OAI21, a NOR2 or
   an inverter onto a NOR3). A second pass moves gates to free spares that
   shorten their nets, and an input whose gates lie far from its x1 register
   is taken through a spare buffer near it (run r12). The spares leave their tie nets and are wired as
   the cone, and the three functional loads of the header bit move to the
   flag; the scan chain keeps the register's own output. A slew repair then
   reads every net of the change with the timer's placement estimate and
   mends the worst, one move a round, with free spares alone: a gate of the
   change moves to another free spare that can take it, or a free BUFx4, an
   XOR2 with B low or the two INVx2 of one group in series takes over a
   net's spare loads. Each move is made, estimated and undone, and the one
   that most lowers the summed excess over the target stays. The target is
   the stepping's own limit less the flow's 25% slew margin, 120 ps on the
   base and 90 ps on the flight stepping, so the two revisions now differ
   (run r14). Every net whose pins
   changed loses its wires, except one that has wiring on M5 or above.
3. ``eco/route_held.tcl`` reads that layout into a scratch session from DEF,
   makes every other net special, with its wires as special wires, and routes
   the changed nets on M2 to M4 alone. A changed net that kept its wiring is
   held too, and its driver and new loads go to a stub net whose route joins
   it at the driver's pin.
4. ``eco/splice_routes.py`` copies the routes of the changed nets into the
   patched DEF, appending a stub's route to its net's old wiring.
5. ``eco/header_finish.tcl`` reads the spliced DEF, checks placement and
   antennas, extracts parasitics and writes the database, SPEF and netlist,
   from which the GDS is streamed.

Masks
-----

The change uses spare cells that were placed with the base layers, so no
cell is added, moved, resized or removed, and fill stays as it was. Every wire
and via from M5 up is unchanged, which the sign-off configurations hold in
``[frozen]`` (``base_layers``, ``placement``, ``clock_tree``, ``pins``,
``pin_order``, ``outline``, and the layers M5 to M9, V4 to V9 and Pad). The
new routes lie on V1, M2, V2, M3, V3 and M4, which are the masks of the
revision; the removed wires of the changed nets lie on M1 to M4.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - flight revision
   * - spares used (gates, input buffers and repeaters)
     - 42 of 440 gates, in 6 groups
     - 47 of 440 gates, in 6 groups
   * - of them placed by the slew repair
     - 4 (1 XOR2 and 2 INVx2 as repeaters, 1 INVx2 moved)
     - 9 (3 BUFx4, 2 XOR2 and 4 INVx2 as repeaters, 1 INVx2 moved)
   * - loads moved to the flag
     - 3
     - 3
   * - nets rerouted
     - 82
     - 87
   * - of them keeping their M5 wiring, with a stub
     - 1
     - 1
   * - new wire (M2 / M3 / M4)
     - 142 / 597 / 695 um
     - 150 / 599 / 706 um
   * - worst data slew of the change at SS, flow extraction (limit)
     - 122.0 ps at the XOR2 that buffers ``fifo_data_q[29]`` (160 ps)
     - 108.6 ps at the output of ``fifo_data_q[18]`` (120 ps)

These figures are from the revisions' ECO logs (``header.log``, ``splice.log``)
on the release-1.2 layouts, run r14. Before the slew repair the flight
revision kept 15 pins over its 120 ps limit, the worst at 136.9 ps (run r12,
"What failed"); with it, both revisions meet their steppings' limits.
