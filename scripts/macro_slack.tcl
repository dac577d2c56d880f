# Register file setup slack

source flow/common.tcl
set required_ps 50
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "final"}]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Open the database at SS
open_checkpoint $checkpoint
read_libraries {ss}
set routed [expr {$checkpoint ne "8_place"}]
set ::clock_tree_built $routed
if {[info exists ::env(MACRO_SDC)]} {
    read_sdc $::env(MACRO_SDC)
    puts "macro_slack: read $::env(MACRO_SDC)"
} else {
    read_constraints func
}

# Use the extracted parasitics once routed
if {$routed} {
    read_spef $level_dir/final.spef
    puts "macro_slack: read $level_dir/final.spef"
} else {
    set_parasitics
    estimate_parasitics -placement
    puts "macro_slack: placement parasitics only, an estimate"
}

# Find the register files and their pins
set macros [get_cells -filter "ref_name =~ fakeregfile_*" *]
if {[llength $macros] == 0} {
    error "macro_slack: no fakeregfile instance in $level"
}
set inputs [get_pins -of_objects $macros -filter "direction == input"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
puts "macro_slack: $level has [llength $macros] register files, [llength $inputs] input and [llength $outputs] output pins"

# Report the worst path each way
set report $out_dir/$level.txt
set failures {}
set handle [open $report w]
foreach {direction pin_list option} [list into $inputs -to "out of" $outputs -through] {
    set paths [find_timing_paths $option $pin_list -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        lappend failures "no constrained path $direction a register file"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set line [format "%s %s: worst setup slack %.1f ps, %s to %s" $level $direction $slack $from $to]
    puts "macro_slack: $line"
    puts $handle $line
    if {$slack < $required_ps} {
        lappend failures [format "%s %.1f ps" $direction $slack]
    }
}
close $handle
foreach {option pin_list} [list -to $inputs -through $outputs] {
    report_checks $option $pin_list -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
}
puts "macro_slack: paths in $report"

if {[llength $failures]} {
    puts "macro_slack: $level FAIL [join $failures {, }] (required $required_ps ps)"
    exit 1
}
puts "macro_slack: $level PASS (every path at least $required_ps ps)"
