# Timing repair after the clock tree, at SS for setup and FF for hold

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints flow
set_parasitics
set_dont_use_cells
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# Both skip a net held by case analysis, so test_mode is freed for them.
# Every port gets a buffer of its own, also where it meets only partition
# pins: sign-off's electrical check takes no partition pin as that buffer,
# and found 2,075 such ports without one in run r14.
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design
set_case_analysis 0 [get_ports test_mode]

# Setup, then hold with a margin for the extracted parasitics
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
estimate_parasitics -placement
repair_hold -hold_margin $hold_margin_ps -allow_setup_violations \
    -max_buffer_percent $hold_max_buffer_percent
repair_hold_budget

# Repair slews again after timing repair
# Setup repair unbuffered nets that repair_design had split, and in run r07
# this left the port buffers of quad_req_data driving the whole port
# partition, with 402 pins over the slew limit at sign-off. Setup repair
# now keeps those buffers, and hold repair can still load a net.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report $level_dir/reports/repair_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "repair: setup [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps; hold [format %.1f [sta::worst_slack -min]] ps"

report_stage $stage
save_checkpoint $stage
