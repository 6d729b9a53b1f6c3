# ECO HOLD REPAIR
# Once one end misses the margin, laypnr's hold repair also pads every end that meets it narrowly, which
# took 1,157 buffers on the base for 9 ends that missed. The flight ECO repairs only the ends that miss.
set eco_hold_options {-hold_missed_only}
