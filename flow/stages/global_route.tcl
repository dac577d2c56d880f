# Global route

source flow/common.tcl
open_checkpoint $previous_stage
read_libraries
read_constraints func
set_parasitics
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# Route globally and keep the congestion map
# Overflow is reported, not repaired, because this run judges the floorplan.
set congestion $level_dir/reports/congestion.rpt
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Count the nets that cross the vertical centre line
# The line carries the requests of two quads and the returns of two banks.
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
set height_um [expr {[$die dy] / 1000.0}]
set tracks_m4 [expr {int($height_um / 0.048)}]
set tracks_m6 [expr {int($height_um / 0.064)}]
set report $level_dir/reports/global_route.txt
set out [open $report w]
puts $out "nets crossing the centre line $crossing"
puts $out "horizontal tracks across it: M4 $tracks_m4, M6 $tracks_m6, M2 [expr {int($height_um / 0.036)}]"
puts $out "share of M4 and M6 tracks [format %.1f [expr {100.0 * $crossing / ($tracks_m4 + $tracks_m6)}]]%"
close $out
puts "groute: $crossing nets cross the centre line against $tracks_m4 M4 and $tracks_m6 M6 tracks"

# Report timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_tns >> $report
puts "groute: worst slack [format %.1f [sta::worst_slack -max]] ps"
save_checkpoint $stage
