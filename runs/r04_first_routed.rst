r04: first routed database
==========================

The fourth netlist (34,734 cells, 9,300 registers) was the first to reach a
routed, extracted database: detailed route on M2 to M7 clean after six
iterations, no antenna violation, +27.5 ps setup and +7.3 ps hold extracted
at SS and FF, SLVT 6.9% of cells, hold buffers 4,678 (5.0% of cell area),
insertion delay 286.6 ps.

The sign-off command's timing and layout groups passed slack, routing, grid,
macros and placement, and failed ``electrical``:

.. code-block:: text

   16 pins over 160 ps, worst u_viterbi.u_bits_gate.u_icg/ENA 342 ps
   clock pins over 80 ps at the SRAMs

Cause. Repair worked to the 160 ps limit itself and left a few nets above it
after routing, the worst a clock-gate enable in the decoder; the SRAM clock
pins hung on single small buffers.

Fix (r05). Repair aims 25% under the 160 ps limit, which also leaves the
flight stepping's 120 ps within reach, and the SRAM clock pins get buffers of
their own.
