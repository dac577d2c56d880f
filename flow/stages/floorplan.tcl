# Floorplan

source flow/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [macro_lef $master]
}
foreach master $partition_masters {
    read_lef [partition_lef $master]
}
read_libraries
read_verilog $level_dir/synth.v
link_design $level

# Size the die
source flow/$level/floorplan.tcl
lassign $die_size die_width die_height
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]

# Make rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

report_stage 2_floorplan
save_checkpoint 2_floorplan
