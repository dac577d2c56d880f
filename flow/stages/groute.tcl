# Global route, with repair on its parasitics

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints flow
set_parasitics
set_dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and keep the congestion map
set congestion $level_dir/reports/congestion.rpt
set congestion_args [expr {$route_allow_congestion ? "-allow_congestion -congestion_iterations 5" : ""}]
global_route -congestion_report_file $congestion -verbose {*}$congestion_args

# Count the nets that cross the vertical centre line
# At the port partition the line carries the requests of two quads and the
# returns of two banks.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set left 0
    set right 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $centre} {
            set left 1
        }
        if {[$box xMax] > $centre} {
            set right 1
        }
    }
    if {$left && $right} {
        incr crossing
    }
}
set report $level_dir/reports/global_route.txt
set out [open $report w]
puts $out "nets crossing the centre line $crossing"
close $out
puts "groute: $crossing nets cross the centre line"

# Repair on global-route parasitics
estimate_parasitics -global_routing
puts "groute: before repair setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
# repair_design skips a net held by case analysis, as in the repair stage;
# without this the port buffers on test_mode kept slews of up to 520 ps.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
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
# Route again from scratch
# An incremental route after repair once stopped on an edge usage of 65535
# (GRT-0228) in the port partition, so the whole design is routed again.
global_route -congestion_report_file $level_dir/reports/congestion_repair.rpt {*}$congestion_args
check_placement -verbose

# Repair slews on the new routes and route once more
# Routed afresh, the long request nets of the port partition took detours
# that put 58 pins over the slew limit again after the repair above (run
# r10), so the repair runs once more on the routes it will be judged by.
# Its buffers cost setup on critical nets (-77.7 to -118.7 ps in run r11),
# which a setup pass then wins back.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
detailed_placement
global_route -congestion_report_file $level_dir/reports/congestion_final.rpt {*}$congestion_args
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "groute: setup [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps; hold [format %.1f [sta::worst_slack -min]] ps"

report_stage $stage
save_checkpoint $stage
