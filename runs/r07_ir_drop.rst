r07: static IR drop at the corner-turn column
=============================================

The whole sign-off run of r06 passed 27 checks and failed ``ir``:

.. code-block:: text

   fail drop/VDD: 2.6479 % (at most 2), 18.5 mV at u_corner_turn.u_ram_b0.u_macro (74.599, 68.76)
   fail drop/VSS: 2.5223 % (at most 2), 17.7 mV at u_corner_turn.u_ram_a1.u_macro (74.599, 78.336)
   power 61.65 mW on the workload, 51.3 mW of it in the SRAMs

Cause. The M7 straps, which carry the vias from M6 up to M8, stood at the M9
pitch of 21.6 um, so a single M7 strap of each net fed the whole column of
four corner-turn SRAMs and the logic around it. The worst drop sat on that
column on both rails.

The four SRAMs draw about 2.95 mW each (Liberty power and the 0.4 mW of the
limits), some 17 mA a rail in a patch of 15 x 33 um. In a session with the
sign-off's currents and resistances, which gave the same 18.5 mV, the layers
were made ideal one at a time from M9 down:

.. list-table::
   :header-rows: 1

   * - part of the path to ``u_ram_b0`` (VDD)
     - share of 18.5 mV
   * - M9 and V8
     - 0.2 mV
   * - M8 and V7
     - 1.8 mV
   * - M7 and V6
     - 6.4 mV
   * - M6 and V5
     - 4.0 mV
   * - M5 and V4
     - 3.6 mV
   * - the SRAMs' M4 pins
     - 2.5 mV

M7/M8 pitches of 21.6/10.8, 10.8/10.8, 7.2/7.2 and 5.4/10.8 um gave 2.03%,
1.84%, 1.44% and 1.50% on VDD. A denser M5 grid over the SRAMs made it worse,
because the grid builder then cut the core's M5 over the column.

Fix. M7 and M8 straps at 7.2 um, a third of the M9 pitch; M9, the pins, and
the M5 and M6 straps are unchanged. M7 signal wiring is 8.3 mm of 278 mm,
and routing stays clean.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - IR drop VDD / VSS
     - 2.65% / 2.52%
     - 1.44% / 1.46%
   * - setup WNS at SS (sign-off)
     - +31.1 ps
     - +33.7 ps
   * - hold (sign-off, worst corner)
     - +8.9 ps
     - +9.1 ps
   * - cells / cell area
     - 45,844 / 7,118 um2
     - 45,776 / 7,113 um2
   * - insertion delay
     - 322.5 ps
     - 326.5 ps
   * - router violations
     - 0
     - 0

The first whole run on r07 stopped at ``lvs``, because the GDS had not been
streamed again after the new grid (812,799 wires of the database missing
from the GDS); ``make gds`` and a new run followed.
