source flow/settings.tcl
source flow/common.tcl

read_physical
read_def $::env(CONGESTION_DEF)

# The open router's congestion map of a placed or clocked layout, with the flow's layers and adjustment.
# Its heat maps are filled only with the GUI loaded, so this runs under openroad -gui, and offscreen.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -verbose
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
