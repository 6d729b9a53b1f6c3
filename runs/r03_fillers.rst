r03: fillers of one flavour
===========================

The third netlist placed at +9.2 ps, built its tree at +30.8 ps (SRAM clock
343 ps at bank 6) and repaired to +17.2 ps and +10.1 ps of hold after global
route. The finish stage stopped in detailed placement with DPL-0050.

Cause. The filler list held fillers of one flavour only.

Fix. Fillers and decaps of all three flavours (L, R and SL). Nothing else
changed.
