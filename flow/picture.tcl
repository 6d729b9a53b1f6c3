source flow/settings.tcl
source flow/common.tcl

read_physical
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells, and the image has no display controls without a window.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE_PNG)
