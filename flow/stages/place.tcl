# Placement

source flow/common.tcl
open_checkpoint $previous_stage
read_libraries
read_constraints func
set_parasitics
set_dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# Check the constraints
# Every endpoint must be timed before the placer is trusted with it.
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
if {[regexp {[^\s]} $unconstrained]} {
    puts $unconstrained
    error "place: check_setup is not clean"
}

# Place globally
global_placement -timing_driven -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup at SS
# Only LVT and RVT are loaded here, so repair swaps towards LVT and sizes up.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS in func
estimate_parasitics -placement
set report $level_dir/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

report_stage $stage
save_checkpoint $stage
