r12: the header check revision on spare cells
=============================================

The header check revision (``doc/header_eco.rst``) was made with
``make header-eco`` and ``make flight-header-eco`` on the release-1.2 layouts
of the base (r11) and of the flight stepping, at commit a04e67c. Each run
takes about 90 s: the cone's synthesis, the mapping, the held routing of the
changed nets (15 s), the splice, the extraction and the GDS.

The change
----------

The header check synthesized from the spare groups' gates is 33 gates: 12
NAND2, 7 NOR2, 5 NAND3, 4 inverters, 2 AOI21, 2 OAI21 and a NOR3. Its inputs
are the inverted outputs of 34 registers (``fifo_data_q``, ``fifo_hdr_q`` and
``hop_open_q``), which sit in an 18 x 10 um cluster at the north-west corner
of the core. Four spare groups lie within 18 um of it, the next ring at 33 to
36 um. The three functional loads of the header bit (two AND gates and an
inverter of the hop decode) move to the new flag; the scan chain keeps the
register's output. Both revisions make the same choices, because the spares
and registers stand at the same places.

Three mappings were tried in turn, each on both stepping databases:

.. list-table::
   :header-rows: 1

   * - mapping
     - farthest gate from its target
     - worst data slew, base revision (limit 160 ps)
     - worst data slew, flight revision (limit 120 ps)
   * - nearest spare of the gate's own master, target the mean of its inputs
     - 51.8 um
     - 167.4 ps, 4 registers over
     - 167.4 ps, 72 pins over
   * - substitutes (NAND2 onto AOI21 or OAI21, NOR2 and INV onto NOR3), registers
       weighed three times
     - 26.6 um
     - clean
     - 147 ps at ``fifo_data_q[31]``, 38 pins over
   * - as above, with a second pass that moves gates to free spares that shorten
       their nets, and the five farthest inputs taken through spare buffers (3
       BUFx4, 2 XOR2 with B low) within 12 um of their registers
     - 27 um
     - clean
     - 136.9 ps at ``fifo_data_q[28]``, 15 pins over

The third mapping stands. It uses 38 spares (33 gates and 5 buffers) of six
groups, 31 of them in the four groups next to the cluster, and reroutes 78
nets. A first routing of it kept every changed
net's old wiring as fixed shapes and rerouted the net as well; the router
then left three end-of-line violations where the kept net
``fifo_data_q[18]`` met its neighbour at two adjacent pins of one gate,
after three calls. Routing only a stub from the driver's pin to the new
loads of such a net closed it in one call. One net keeps its M5 wiring in
each revision.

Timing after the change, at SS with the flow's extraction (the finish
stage's report):

.. list-table::
   :header-rows: 1

   * - figure
     - base before
     - base revision
     - flight before
     - flight revision
   * - setup WNS
     - +20.8 ps
     - +20.8 ps
     - +20.8 ps
     - +20.8 ps
   * - hold WNS (base 5 ps, flight 10 ps uncertainty)
     - +8.8 ps
     - +8.8 ps
     - +4.5 ps
     - +5.0 ps
   * - data pins over the slew limit
     - 0
     - 0
     - 0
     - 15 (worst 136.9 ps)

The new path from the data registers through the cone into the pending
words' clock-gate enables has 97.7 ps of setup slack on the base revision.

What failed, and why the flight revision misses
-----------------------------------------------

The flight stepping limits data transition to 120 ps. The FIFO's output
registers are SDFHx1 flops whose outputs already drive the hop decode (36 to
71 ps before the change). A branch of 15 to 20 um to a spare on M2 to M4 adds
about 4 to 6 fF, which doubles their slew, and the x1 spare gates driving
20 to 40 um between groups reach 125 to 130 ps. A change of 33 gates on 34
register outputs needs most of the spares of the nearest groups, so its wires span
two tiles whatever the mapping: the four groups next to the cluster hold 40
gates, and the change uses 31 of them. Meeting 120 ps would need more spares next
to the ingress FIFO, or stronger ones, that is a change of the base layers,
which a metal-only revision may not make. A trial build with stronger spares
(NAND, NOR and XOR at x2 and a second BUFx4 in each group, 550 spares) was
worse, not better: the x2 gates' larger inputs and area drew the cone's
synthesis and mapping farther out (62 um from a register), and even the base
revision had three pins over 160 ps (an AOI21x1 at 204 ps); that trial was
not kept. The flight revision is therefore pending on its slew limit after
these attempts, with its best figure of 136.9 ps; every other target of the flight stepping is met by the
revision's own checks and sign-off runs (``runs/s15_release.rst``).

A fourth attempt, a slew repair driven by the timer's estimate and made of
free spares alone, closed the flight revision's limit without a change of
the base layers (``runs/r14_header_slew.rst``).
