r01: port budgets lost at global route
======================================

The first netlist (35,964 cells, 9,106 registers) placed with +28.4 ps at SS
and built its tree with +24.0 ps and 3,325 hold buffers. Global route then
reported -71.8 ps WNS, -602.5 ps TNS and -205.6 ps of hold, all on port paths.

Cause. The route stage opened the database and read the flow's SDC without
setting ``clock_tree_built``, so ``at_mean_arrival`` gave the ports
``-clock`` delays with no tree latency while the registers saw propagated
clocks. Every port path was then off by the whole insertion delay, late for
setup on the outputs and early for hold on the inputs.

Fix. One procedure opens every stage after the tree with the flag set and
propagated clocks; the run was stopped and redone from the tree.

The same run showed the SRAM clock pins at 382 ps (bank 2), over the 350 ps
cap, with a BUFx4 20 um from the pin and 104 ps of slew. That led to the
SRAM clock work of r05.
