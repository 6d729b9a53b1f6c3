r02: SRAM pins between routing tracks
=====================================

With the port budgets right, the second netlist reached global route at
+30.7 ps and +10.2 ps of hold, with overflow on 18 edges, and detailed route
stopped with DRT-0073 on 1,648 SRAM pins.

Cause. The fakeram pins are 24 nm wide M4 shapes on a 288 nm pitch. Macros
placed on the row grid left their pins between the M4 tracks (offset 12 nm,
pitch 48 nm), where the router could not reach them.

Fix. The floorplan moves each macro by whole rows until every pin lies on an
M4 track. From r04 on, global route has no overflow and detailed route has
no violation.
