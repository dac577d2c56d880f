# Clock arrival at the registers of one level

source flow/common.tcl
set corner $::env(CORNER)
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "final"}]

# Open the routed database with its parasitics
open_checkpoint $checkpoint
read_libraries [list $corner]
set ::clock_tree_built 1

# Drive a partition's clk as the top's root gate does
# The top's arrival at the pin already holds the gate's delay, so the SDC's
# driving cell, which counted another 18 ps at SS, is left out. The slew
# that the top measures at the pin is applied instead, since it moves the
# first buffer's delay by some 15 ps.
if {$level ne "brunig_lsu"} {
    set ::timing_model 1
}
read_constraints func
if {$level ne "brunig_lsu"} {
    set_input_transition $::env(CLOCK_SLEW) [get_ports clk]
    puts "clock_latency: clk driven with $::env(CLOCK_SLEW) ps of slew"
}
if {$checkpoint eq "8_place"} {
    set_parasitics
    estimate_parasitics -placement
    puts "clock_latency: placement parasitics only, an estimate"
} else {
    read_spef $level_dir/final.spef
    puts "clock_latency: read $level_dir/final.spef"
}
set_propagated_clock [all_clocks]

# Time the design before asking a pin for its arrival, which crashes on an
# empty timing graph
sta::worst_slack_cmd max

# Midway between the early and the late arrival of the rising edge
proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Measure every standard-cell register
# Clock gates are tree cells, and the register files and partitions are
# measured at their own level.
set summary $::env(SUMMARY)
set handle [open $summary w]
set count 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
        continue
    }
    set time [mid_arrival $pin]
    if {$time eq ""} {
        incr unclocked
        continue
    }
    puts $handle "register $time"
    incr count
}
puts $handle "unclocked $unclocked"

# Record the clock port, which carries the driving cell's delay
set port_time [mid_arrival [sta::find_pin clk]]
puts $handle "port clk [expr {$port_time eq "" ? "none" : $port_time}]"
puts "clock_latency: $level $corner: $count registers measured, $unclocked without a clock arrival"

# Record each partition's clock pin
foreach master $partition_masters {
    foreach inst [get_cells -filter "ref_name == $master" *] {
        set name [get_full_name $inst]
        set time [mid_arrival [get_pins $name/clk]]
        if {$time eq ""} {
            set time none
        }
        set slew [get_property [get_pins $name/clk] slew_max_rise]
        puts $handle "partition $name $master $time"
        puts $handle "slew $name $slew"
        puts "clock_latency: $name ($master) clk pin at $time ps, slew $slew ps"
    }
}
close $handle
puts "clock_latency: wrote $summary"
