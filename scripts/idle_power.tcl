# Power of one simulated run on the hierarchy

source flow/platform.tcl
set out_dir $::env(OUT_DIR)
set run $::env(RUN)
sta::set_thread_count 4

# Run one reading step and stop on any warning it gives
proc read_checked {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $output]
    if {$failed || [llength $warnings]} {
        puts "idle_power: $args failed: [expr {$failed ? $message : [lindex $warnings 0]}]"
        exit 1
    }
}

# Read the typical corner and link the partitions under the top
foreach lib [corner_libs tt {R L SL}] {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty [macro_lib $master]
}
foreach level {lsu_quad lsu_port brunig_lsu} {
    read_checked read_verilog $::env(NETLIST_$level)
    puts "idle_power: read $::env(NETLIST_$level)"
}
read_checked link_design brunig_lsu

# Annotate every copy of a partition with its extraction
if {[info exists ::env(SPEF_brunig_lsu)]} {
    read_checked read_spef $::env(SPEF_brunig_lsu)
    foreach {path level} {u_quad0 lsu_quad u_quad1 lsu_quad u_quad2 lsu_quad u_quad3 lsu_quad u_port lsu_port} {
        read_checked read_spef -path $path $::env(SPEF_$level)
    }
    puts "idle_power: read the parasitics of every level"

    # Count drivers without parasitics that drive a load
    # CTS dummy loads and unused inputs drive no wire, so they have none.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    set loaded 0
    foreach line [split $unannotated "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                incr loaded
            }
        } elseif {[get_nets -quiet $name] eq "" || [llength [get_pins -quiet -of_objects [get_nets $name]]]} {
            incr loaded
        }
    }
    set parasitics_report [open $out_dir/${run}_parasitics.txt w]
    puts -nonewline $parasitics_report $unannotated
    puts $parasitics_report "loaded_unannotated $loaded"
    close $parasitics_report
    puts "idle_power: $loaded loaded drivers without parasitics"
} else {
    puts "idle_power: no parasitics, wire load from pin capacitance only"
}

set ::clock_tree_built 1
read_checked read_sdc constraints/brunig_lsu/func.sdc
set_propagated_clock [all_clocks]

# Activity from the simulation
read_checked read_vcd -scope $::env(SCOPE) $::env(VCD)
puts "idle_power: read $::env(VCD)"
report_activity_annotation > $out_dir/${run}_annotation.txt
report_activity_annotation -report_unannotated > $out_dir/${run}_unannotated.txt

# Count register clock pins by the origin of their activity
# Pins on the ungated clock take the SDC clock's activity, which the check
# compares with the simulated clock.
set clock_pins [get_pins -hierarchical -filter "is_register_clock == 1" *]
set origins {vcd 0 clock 0 other 0}
set clock_report [open $out_dir/${run}_clock_pins.txt w]
foreach pin $clock_pins {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {vcd clock}} {
        if {[dict get $origins other] < 10} {
            puts $clock_report "$origin [get_full_name $pin]"
        }
        set origin other
    }
    dict incr origins $origin
}
puts $clock_report "clock_pins [llength $clock_pins] vcd [dict get $origins vcd] clock [dict get $origins clock] other [dict get $origins other]"
close $clock_report
puts "idle_power: register clock pins by origin: $origins"

# Total and register-file power
set report $out_dir/${run}_power.txt
report_power -digits 6 > $report
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *]
puts "idle_power: [llength $macros] register files"
report_power -instances $macros -digits 6 > $out_dir/${run}_macros.txt
puts "idle_power: wrote $report"
