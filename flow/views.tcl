source flow/settings.tcl
source flow/common.tcl

# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_physical
read_timing $corner
read_db $results/5_final.odb
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]
read_spef $results/5_final.spef

file mkdir $results/views
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
    write_sdc $results/views/$design.sdc
}
