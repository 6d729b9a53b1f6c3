include = "signoff/saimaa_demod_wide.limits.toml"
design = "designs/saimaa_demod_wide.json"

# The wide-macro derivative's flight stepping: the flight ECO on the derivative's routed database (make
# GRADE=wide flight). Equivalence is proved against the derivative's synthesized netlist, because the flight
# stepping keeps its frozen RTL and only adds cells to the signed-off layout.
[files]
synth = "build/saimaa_demod_wide/synth.v"
def = "build/saimaa_demod_wide_flight/5_final.def"
gds = "build/saimaa_demod_wide_flight/saimaa_demod.gds"

# The flight margins (10 ps of hold uncertainty, 120 ps on data) are carried by constraints/flight.sdc,
# which reads the base mode file named here.
[[mode]]
name = "func"
sdc = ["constraints/flight.sdc"]
vars = { flight_base_sdc = "constraints/func.sdc" }

[[mode]]
name = "shift"
sdc = ["constraints/flight.sdc"]
vars = { flight_base_sdc = "constraints/shift.sdc" }

[frozen]
start = "build/saimaa_demod_wide/5_final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "placement"]

# The entries below are those of signoff/saimaa_demod_compact_flight.toml, with the macro list changed, and
# must be kept in step with it.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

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

# FLIGHT TARGETS
# The locked limits bind hold uncertainty and slew before any entry here could, so the 10 ps and 120 ps
# stand in constraints/flight.sdc, whose limits the slack and electrical checks read.
[[goal]]
figure = "flight_changed_cells_pct"
value = "100 * (cells_added + cells_resized) / placed_cells"
max = 3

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
committed = "views/wide_flight/*.lef"
built = "build/saimaa_demod_wide_flight/views/*.lef"

[[rebuilt]]
committed = "views/wide_flight/*.lib"
built = "build/saimaa_demod_wide_flight/views/*.lib"

[[rebuilt]]
committed = "views/wide_flight/*.sdc"
built = "build/saimaa_demod_wide_flight/views/*.sdc"
