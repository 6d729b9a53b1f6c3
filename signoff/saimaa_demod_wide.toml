include = "signoff/saimaa_demod_wide.limits.toml"
design = "designs/saimaa_demod_wide.json"

# The wide-macro derivative of release 4.0: its own RTL (designs/saimaa_demod_wide.json), whose
# deinterleaver keeps its metrics in four 256x128 macros, synthesized on its own and laid out in the compact
# outline (make GRADE=wide, flow/compact.tcl with flow/wide.tcl on top). Its limits are the compact's with
# the 256x128's power for the IR analysis. The entries below are those of signoff/saimaa_demod_compact.toml,
# with the macro list changed, and must be kept in step with it.

[files]
synth = "build/saimaa_demod_wide/synth.v"
def = "build/saimaa_demod_wide/5_final.def"
gds = "build/saimaa_demod_wide/saimaa_demod.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# HAND-OFF VIEWS
# The committed LEF abstract, Liberty models and mode SDCs (make update-views) against the ones that
# make views has just built from this layout.
[[rebuilt]]
committed = "views/wide/*.lef"
built = "build/saimaa_demod_wide/views/*.lef"

[[rebuilt]]
committed = "views/wide/*.lib"
built = "build/saimaa_demod_wide/views/*.lib"

[[rebuilt]]
committed = "views/wide/*.sdc"
built = "build/saimaa_demod_wide/views/*.sdc"
