# Top views for the tile

source flow/common.tcl
source flow/backend.tcl
open_checkpoint final

# Read one corner only
# With several corners loaded, every view gets the slow clock-to-output.
# The flow's mode leaves scan and BIST free, so the view carries the arcs of
# every mode, as the partitions' views do.
set corner $::env(CORNER)
read_libraries [list $corner]
set ::timing_model 1
set ::clock_tree_built 1

# Read the flow's mode without its driving cell
# The top's SDC puts a driving cell on every input, clk included, which
# write_timing_model would count into every arc (about 45 ps at SS on the
# top of run r08). The command is therefore skipped while the SDC is read.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints flow
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

read_spef $level_dir/final.spef
puts "handoff: read $level_dir/final.spef"

# Write the timing view
# The tile supplies the source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "handoff: wrote $view_dir/${level}_$corner.lib"

# Write the physical view once
if {$corner eq "ss"} {
    write_abstract_lef $view_dir/$level.lef
    puts "handoff: wrote $view_dir/$level.lef"
}
