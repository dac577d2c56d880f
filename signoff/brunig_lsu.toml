include = "signoff/brunig_lsu.limits.toml"
design = "design.json"

[files]
synth = "build/brunig_lsu/synth.v"
odb = "build/brunig_lsu/final.odb"
gds = "build/brunig_lsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brunig_lsu/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brunig_lsu/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brunig_lsu/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# hardened partitions, timed by the views that the flow writes from their routed databases

[[macro]]
name = "lsu_quad"
lef = "build/lsu_quad/abstract/lsu_quad.lef"
gds = "build/lsu_quad/final.gds"
lib = { slow = "build/lsu_quad/abstract/lsu_quad_ss.lib", typical = "build/lsu_quad/abstract/lsu_quad_tt.lib", fast = "build/lsu_quad/abstract/lsu_quad_ff.lib" }

[[macro]]
name = "lsu_port"
lef = "build/lsu_port/abstract/lsu_port.lef"
gds = "build/lsu_port/final.gds"
lib = { slow = "build/lsu_port/abstract/lsu_port_ss.lib", typical = "build/lsu_port/abstract/lsu_port_tt.lib", fast = "build/lsu_port/abstract/lsu_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# constant partition outputs
# A quad's log entry is its buffer index, zero-extended to the 8-bit entry.
# At BUFFER_DEPTH 64 the index has 6 bits, so tag_log_data[7:6] are tied low
# and the quad's timing view has no arc for them. At the other legal depths
# the constant bits differ (only [7] at 128, [7:5] at 32), so this entry
# holds for the depth of 64 that the design is built at.

[[crossing]]
scheme = "static"
from = ["u_quad*.tag_log_data[6]", "u_quad*.tag_log_data[7]"]
to = ["u_tag_fifo.log_data[6]_reg", "u_tag_fifo.log_data[7]_reg"]
reason = "at BUFFER_DEPTH 64 each quad ties tag_log_data[7:6] low, since a log entry names one of 64 buffer slots"

# ports that the specification's limits leave open

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
