# Fill, views and parasitics of the routed level

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage

# Fill the rows and connect the fill's rails
# Each gap takes fill of its neighbours' flavour, so every flavour is offered.
set fill_cells [concat $fill_cells [string map {_R _L} $fill_cells] [string map [list _R _$eco_vt] $fill_cells]]
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database, DEF and netlist
# The database and DEF are written before extraction, which drops the
# router's patches.
set block [ord::get_db_block]
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $level_dir/final.v
puts "final: wrote $level_dir/final.odb, final.def and final.v"

# Parasitics at the slow and fast corners
# ASAP7's extraction rules have one model; the corners differ in Liberty.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
puts "final: wrote $level_dir/final.spef"

report_stage $stage
file copy -force $level_dir/final.odb $level_dir/$stage.odb
