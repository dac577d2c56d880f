# BIST enable paths of one partition

source flow/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

# Read the libraries and the routed partition
foreach lib [concat [corner_libs $corner] [corner_libs $corner $eco_vt]] {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty [macro_lib $master]
}
read_verilog build/$level/final.v
link_design $level
read_spef build/$level/final.spef

# Time the bist mode with the clock tree as built
set mode bist
set ::clock_tree_built 1
source constraints/$level/bist.sdc
set_propagated_clock [all_clocks]

# Report the worst paths from the register to the collars
set from [get_pins u_ring_stop.bist_enable_reg/CLK]
puts "bist_enable_path: $level at $corner, bist mode"
report_checks -from $from -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1
report_checks -from $from -path_delay min -group_path_count 1 -digits 1
