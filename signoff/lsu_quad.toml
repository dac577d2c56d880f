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

[[allow]]
what = "constant_output"
names = ["mem_req_data[7]"]
reason = "tag entry bit 7 is used only by a chain at BUFFER_DEPTH 128, so at depth 64 the request register's bit is a constant 0"

[[allow]]
what = "constant_output"
names = ["tag_log_data[6]", "tag_log_data[7]"]
reason = "only indirect align logs, and its entries lie in one 64-entry buffer, so entry bits 6 and 7 are 0 at BUFFER_DEPTH 64"

[[allow]]
what = "unread_input"
names = ["mem_rsp_data[7]", "mem_rsp_data[10]", "mem_rsp_data[11]"]
reason = "a response's entry bit 7 is used only by a chain at BUFFER_DEPTH 128, and its quad field is spent by the port partition, which routes the response to this quad"

[[allow]]
what = "unread_input"
names = ["tag_replay_data[6]", "tag_replay_data[14]", "tag_replay_data[22]", "tag_replay_data[30]"]
reason = "replayed entries come from indirect align, whose entries lie in one 64-entry buffer, so bit 6 of each replayed entry is 0 at BUFFER_DEPTH 64 (bit 7 marks the restart word)"

# port budgets
# Partition ports are driven straight from registers, so a sender needs at most
# 180 ps and the top wire 250 ps, which leaves the receiver 450 ps and 120 ps
# of margin. PE and L1 ports carry the top's budget plus about 50 ps of wire.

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
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tag_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wake"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "idle"
modes = ["func", "bist"]
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "asleep"
modes = ["func", "bist"]
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "quad_id*"
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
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
