include = "signoff/lsu_quad.limits.toml"
design = "designs/lsu_quad.json"

[files]
synth = "build/lsu_quad/synth.v"
odb = "build/lsu_quad/final.odb"
gds = "build/lsu_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_quad/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lsu_quad/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_quad/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# port budgets: PE ports carry the top's 400 ps plus about 50 ps of top wire, partition-to-partition ports leave 250 ps inside
[[timing.port]]
name = "pe_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mem_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tag_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
