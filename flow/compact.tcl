# COMPACT OUTLINE (release 3.0)
# The frozen 2.0 RTL and the base's synthesized netlist, clocks, modes, pin sides and targets in a smaller
# outline. It is a derivative with another outline: the requirements' 50% starting utilization stays the
# base's, the flight stepping's and the 1 GHz grade's. Only what differs from flow/settings.tcl stands
# here, each with its reason; the plan's section "Compact outline" derives the figures.

# OUTLINE
# 60% of the 2.0 netlist's 6,504.5 um2 of cells with scan flops and 6,691.3 um2 of macros gives a core of
# 165.83 x 132.84 um and a die of 23,671 um2 inside the base's 2.7 um margin, under the 23,700 um2 goal.
set target_utilization 0.60
set frozen_core {165.834 132.84}   ;# as derived from the 2.0 netlist at 60%

# MACROS
# Channels of 8 um, the depth that the pins' vertical fan-out needs (plan, "Compact outline"); the bank
# pairs stand back to back with their halos only; the corner-turn macros are stacked.
set pin_channels {fakeram_256x64 8.0 fakeram7_128x64 8.0 fakeram7_64x28 8.0}
set bank_pair_gap 4.0
set column_gap 0.0
set survivor_site east
# The corner-turn column stands in the middle of the strip west of the bank block, and the north pin
# window at that strip's east end, west of the banks.
set column_centre 0.14
set north_window {0.16 0.22}

# The ACS fence over the whole band held only the array's registers and clock gates (259 um2), stood 92%
# empty and kept 3,400 um2 of rows from the other cells (run r17, floorplan A). Cut to those cells at 65%
# it drew the array's logic out of the band's east end and the ACS loop lost 130 ps (floorplan B). The
# fence therefore takes the array's logic too and is cut to the width at which the whole array fills it
# to 65%, at the band's east end beside the survivor channel (floorplan C).
set acs_logic 1
set acs_fill 0.65

# PLACEMENT
# The placed cells fill about 63% of the free rows.
set place_density 0.72

# PINS
# Placed once by the floorplan's own rules for the compact's edges (fixed_pins empty, floorplan C of run
# r17), and from then on held by the compact's own pin plan, written from that abstract by
# flow/pin_plan.py.
set fixed_pins flow/pins_compact.lef
