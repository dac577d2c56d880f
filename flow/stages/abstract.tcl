# Partition views from the routed database

source flow/common.tcl
source flow/backend.tcl
set checkpoint $::env(ABSTRACT_CHECKPOINT)
open_checkpoint $checkpoint
set routed [expr {$checkpoint ne "8_place"}]

# Read one corner only
# With several corners loaded, every view gets the slow clock-to-output,
# which would hide hold misses at the top. The flow's mode leaves scan and
# BIST free, so the view carries every arc that a mode at the top needs,
# and the SDC leaves out the driving cell, which would enter every arc.
set corner $::env(CORNER)
read_libraries [list $corner]
set ::timing_model 1
set ::clock_tree_built $routed
read_constraints flow
if {$routed} {
    read_spef $level_dir/final.spef
} else {
    set_parasitics
    estimate_parasitics -placement
}

# Start the clock with the top's slew
# An ideal edge at clk left the quad's clock tree in its view about 15 ps
# shorter than flat timing found it (run r30), so every arc began from too
# early a clock.
set_input_transition [dict get $clock_pin_slew $corner] [get_ports clk]

# Write the timing view
# The model must not carry the source latency, which the top supplies.
set_clock_latency -source 0 [all_clocks]
set view_dir $level_dir/abstract
file mkdir $view_dir
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "abstract: wrote $view_dir/${level}_$corner.lib"

# Write the physical view once
# The obstructions follow the partition's own shapes, and flow/abstract_lef.py
# then closes M1 to M6 outside the edge strips. Bloated over every occupied
# layer, they covered the pins on the side edges, which then had no access
# point for the top's router (DRT-0073).
if {$corner eq "ss"} {
    write_abstract_lef $view_dir/$level.lef
    puts "abstract: wrote $view_dir/$level.lef"
}
