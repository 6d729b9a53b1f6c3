lassign $argv top netlist
set sources [lrange $argv 2 end]
source flow/settings.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The spare cells are LVT, so the cone is built from LVT cells at SS alone.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}

# CELLS
# Only the masters of the spare groups' gates may be used.
set_dont_use *
unset_dont_use [lsort -unique [dict values $spare_mix]]
set_thread_count 1

# DESIGN
read_rtl -top $top {*}$sources
synthesize -effort high
report_cell_usage -flat
write_netlist $netlist
