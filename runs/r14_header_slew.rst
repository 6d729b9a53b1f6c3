r14: the header check revisions with a slew repair
==================================================

Run r12 left the flight stepping's header check revision with 15 data pins
over its 120 ps transition limit at SS, the worst at 132.4 ps in sign-off
(136.9 ps by the flow's extraction). Three mappings and a trial with stronger
spares had not closed it (``runs/r12_header_eco.rst``). This run adds a fourth
attempt of a different kind to ``eco/header.tcl``: a repair driven by the
timer rather than by distance, made of free spares alone. Both revisions were
rebuilt with it by ``make header-eco flight-header-eco`` on the release-1.2
layouts of the base and the flight stepping (layout r11 and its flight ECO,
unchanged).

What the misses were
--------------------

A read of the r12 flight revision at SS, pin by pin, put the 15 pins that
sign-off found over the limit on four nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - wire
     - worst slew (flow extraction)
   * - ``fifo_data_q[28]`` output
     - SDFHx1 register, its hop-decode loads and two spare inputs
     - two branches of about 20 um
     - 137.4 ps
   * - cone net 5
     - NAND3x1 spare, two loads in two groups
     - 40.5 um
     - 127.5 ps
   * - cone net 6
     - NOR3x1 spare, two loads in two groups
     - 41.3 um
     - 130.1 ps
   * - ``fifo_data_q[29]`` buffered
     - XOR2x1 spare with B low, two loads
     - 42.4 um
     - 127.2 ps

Every miss is an x1 drive on a wire of two tiles (about 40 um), or a
register output with a new branch. An x1 spare on one tile's wire (about
20 um) reads 60 to 90 ps. The timer's placement estimate of the 72 nets on
the used spares read at most 8 ps under the routed extraction (the buffered
``fifo_data_q[29]``, 119.1 against 127.2 ps) and up to 23 ps over it, so the
estimate can steer a repair before routing if it aims at least 8 ps under
the limit.

The repair
----------

After the mapping, the input buffers and the connection, ``eco/header.tcl``
(section SLEW REPAIR) estimates every net of the change and takes the worst
net over the target. For it, it tries every move of three kinds: each gate of
the change on the net goes to one of the ten nearest free spares within
30 um that can take its function; one of the ten nearest free BUFx4 or XOR2
(B low) spares, or a pair of free INVx2 of one group in series, takes over
all the net's spare loads; or the same buffer takes only the spare loads that
lie nearer to it than to the driver. Each move is made on the database,
estimated and undone through a journal of reconnections; the one that most
lowers the summed excess over the target stays. A net that no move helps is
passed over until a later move changes the picture. The target is the
stepping's own limit less the flow's 25% slew margin (``slew_margin`` in
``flow/settings.tcl``): 120 ps on the base and 90 ps on the flight stepping.
The repair takes under a second a round.

The flight revision's rounds (``build/saimaa_demod_flight_header_eco/header.log``):

.. code-block:: text

   slew repair: target 90.0 ps, summed excess 335.3 ps, worst 152.4 ps on _00511_
   round  1: buffer _00511_ by spare_1_5_buf for 2 loads; summed excess 256.8 ps, worst 134.5 ps on _00499_
   round  2: buffer _00499_ by spare_0_6_inv1 spare_0_6_inv0 for 1 loads; summed excess 233.8 ps, worst 128.2 ps on eco_header__005_
   round  3: buffer eco_header__005_ by spare_2_6_buf for 2 loads; summed excess 186.8 ps, worst 120.6 ps on _00499_
   round  4: relocate repeater_spare_0_6_inv1 to spare_1_6_inv0; summed excess 159.4 ps, worst 119.0 ps on eco_header_buffered_fifo_data_n_29
   round  5: buffer eco_header_buffered_fifo_data_n_29 by spare_0_5_xor2 for 2 loads; summed excess 130.3 ps, worst 115.5 ps on eco_header__006_
   round  6: buffer eco_header__006_ by spare_2_6_inv1 spare_2_6_inv0 for 2 loads; summed excess 104.9 ps, worst 115.4 ps on eco_header__027_
   round  7: buffer eco_header__027_ by spare_1_5_xor2 for 1 loads; summed excess 79.5 ps, worst 109.0 ps on eco_header__011_
   ...
   round 13: buffer eco_header__022_ by spare_2_5_buf for 1 loads; summed excess 75.8 ps, worst 109.0 ps on eco_header__011_
   ...
   slew repair: worst estimated slew 109.0 ps on eco_header__011_, 47 spares in the change

(``_00511_`` is the output of ``fifo_data_q[28]`` and ``_00499_`` that of
``fifo_data_q[16]``.) The rest stays over the 90 ps aim because the free
buffers within reach are used: eight register outputs at 90 to 109 ps by
the estimate and one AOI21 net at 109 ps. The base revision needed four rounds to bring
its summed excess over 120 ps to zero.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - flight revision
   * - spares used
     - 42 (r12: 38)
     - 47 (r12: 38)
   * - nets rerouted
     - 82
     - 87
   * - held routing, first call
     - 0 violations
     - 0 violations
   * - new wire M2 / M3 / M4 (``splice.log``)
     - 142 / 597 / 695 um
     - 150 / 599 / 706 um
   * - worst slew of the change, flow extraction at SS
     - 122.0 ps (limit 160)
     - 108.6 ps (limit 120)
   * - data pins over the limit, flow extraction
     - 0
     - 0 (r12: 15)
   * - setup WNS, hold WNS at the finish stage
     - +20.8, +8.8 ps
     - +20.8, +5.0 ps

The flight revision's whole sign-off with the release bars (run s16, on this
commit's working build) gave SIGNOFF PASS with 31 checks. Electrical reads no
data pin over 120 ps: the worst data pin of the layout is now ``_54075_/B``
at 107.4 ps, the flight stepping's own worst, so every pin of the change
reads lower. Frozen found no change to base layers, placement, clock tree,
pins, outline or any layer from M5 up, and the record check found every
figure within its bound of the r12 records. The base revision's whole
sign-off and both revisions' seeded DRC draws are in ``runs/s16_revisions.rst``.

Costs and what stays
--------------------

- The two revisions no longer make the same choices: the flight revision
  uses five more spares, because its target is lower. Both derive the target
  from their own stepping's limit, so neither script nor setting differs.
- 47 of the 440 spare gates are used, 36 of them in the four groups next to
  the FIFO's output registers, which keep 4 of their 40 gates free. A later
  revision near the ingress FIFO will reach farther for its spares.
- The repair aims at 90 ps on the flight stepping and reaches 109 ps by the
  estimate; the 11 ps left to the limit rests on the estimate reading at
  most 8 ps under the routed extraction on these nets (see above). Routed,
  the worst is 108.6 ps by the flow's extraction, and the sign-off run reads
  every pin of the change under 107.4 ps.
