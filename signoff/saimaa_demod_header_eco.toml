include = "signoff/saimaa_demod.limits.toml"
design = "designs/saimaa_demod_header_eco.json"

# The header check revision of the base stepping: a metal-only change of its signed-off layout. Its
# RTL, model, testbench, specification and cases are the frozen ones with the patches of eco/header/
# applied, in build/header/, and equivalence is proved against that RTL synthesized.
[files]
synth = "build/header/synth/synth.v"
def = "build/saimaa_demod_header_eco/5_final.def"
gds = "build/saimaa_demod_header_eco/saimaa_demod.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Base layers, placement, tree, pins and outline stay as signed off, and so does every wire and via from
# M5 up. The spares that the change uses were placed with the base layers.
[frozen]
start = "build/saimaa_demod/5_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "a metal-only revision: the header check is mapped onto spare cells and wired on M1 to M4 and V1 to V3"

# The entries below are those of signoff/saimaa_demod.toml and must be kept in step with it.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray_q", "u_ingress_fifo.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.request_q", "u_ingress_fifo.phase_q", "u_ingress_fifo.echo_q"]
reason = "reset request and its phase to the fe_clk side, and the echo back as the acknowledge, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_row*.word_q"]
reason = "FIFO words are written a row at a time and read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the reset pin is registered twice at the north edge before it is distributed"

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# REVISION TARGETS
[[goal]]
figure = "header_eco_cells_added"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# HAND-OFF VIEWS
# The committed LEF abstract, Liberty models and mode SDCs (make update-views) against the ones that
# make views has just built from this layout.
[[rebuilt]]
committed = "views/header_eco/*.lef"
built = "build/saimaa_demod_header_eco/views/*.lef"

[[rebuilt]]
committed = "views/header_eco/*.lib"
built = "build/saimaa_demod_header_eco/views/*.lib"

[[rebuilt]]
committed = "views/header_eco/*.sdc"
built = "build/saimaa_demod_header_eco/views/*.sdc"
