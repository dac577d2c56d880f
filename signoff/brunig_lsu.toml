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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
