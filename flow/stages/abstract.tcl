# Partition abstract

source flow/common.tcl
open_checkpoint $previous_stage

# Read one corner only
# With several corners loaded, every view gets the slow clock-to-output,
# which would hide hold misses at the top.
set corner $::env(CORNER)
read_libraries [list $corner]
set ::timing_model 1
read_constraints func
set_parasitics
estimate_parasitics -placement

# Write the timing view
# The model must not carry the source latency, which the top supplies.
set_clock_latency -source 0 [all_clocks]
set view_dir $level_dir/abstract
file mkdir $view_dir
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "abstract: wrote $view_dir/${level}_$corner.lib"

# Write the physical view once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    puts "abstract: wrote $view_dir/$level.lef"
}
