# 1 GHZ SPEED GRADE
# The frozen RTL and the base's outline, closed with core_clk at 1.000 ns. Only what differs from
# flow/settings.tcl stands here, each with its reason.

# Constraints at the grade's period; the shift mode is the base's.
set flow_sdc constraints/fast_flow.sdc
set mode_sdcs {func constraints/fast_func.sdc shift constraints/shift.sdc}
set views_sdc constraints/fast_views.sdc

