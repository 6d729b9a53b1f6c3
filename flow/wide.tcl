# WIDE DEINTERLEAVER MACROS (release 4.0)
# The derivative's own RTL keeps the deinterleaver's metrics in four 256x128 macros, each holding banks m
# and m + 4, in place of eight 256x64. It is laid out in the compact's outline and pins, so the compact's
# settings are read first and only what differs from them stands here. The plan's section "Wide
# deinterleaver macros" derives the figures.
source flow/compact.tcl

# MACROS
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_64x28}
set macro_counts {fakeram_256x128 4 fakeram7_128x64 2 fakeram7_64x28 4}
set bank_master fakeram_256x128
# The bank row stands on the south edge, so the band above it lies under the north pins and beside the
# survivors and the egress pins.
set bank_edge south
# Each pair's channel brings 534 pins to its one exit, and most of them leave over the macros on M5 to M7
# at any depth up to 12 um. At 8 um the global route showed no more congestion at the exits than at
# 12 um, the rows gain 665 um2, and the bank block keeps the compact's place, so the compact's pins and
# corner-turn column fit unchanged (run r19, floorplans A and B).
set pin_channels {fakeram_256x128 8.0 fakeram7_128x64 8.0 fakeram7_64x28 8.0}

# CLOCK TREE
# The tree hung three of the ACS array's eight group gates one buffer deeper than the rest, and the ACS
# loop between such groups lost 59 ps after pessimism removal (run r19).
set clock_level_gates {u_viterbi.u_acs_array.g_group*}
