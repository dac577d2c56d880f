# Detailed route on the saved global-route guides

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
if {![grt::have_routes]} {
    error "droute: $previous_stage has no global routes"
}
set_thread_count $::env(THREADS)
set drc_report $level_dir/reports/route_drc.rpt
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $drc_report -droute_end_iter $droute_end_iterations -verbose 1

# Count the router's own markers
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "droute: $violations violations after detailed routing"
if {![design_is_routed]} {
    puts "droute: some nets are not routed"
}

report_stage $stage
save_checkpoint $stage
