# Flat timing of the whole hierarchy

source flow/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
sta::set_thread_count $::env(THREADS)

# Read Liberty, keeping its warnings out of the file checks below
foreach lib [concat [corner_libs $corner] [corner_libs $corner $eco_vt]] {
    read_liberty $lib
}
foreach master $macro_masters {
    read_liberty [macro_lib $master]
}
puts "flat_timing: read Liberty at $corner"

# Run one reading step and stop on any warning it gives
proc read_checked {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        error "flat_timing: $args: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $output]
    if {[llength $warnings]} {
        error "flat_timing: $args gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# Link the partitions under the top
foreach level {lsu_quad lsu_port brunig_lsu} {
    set netlist $::env(NETLIST_$level)
    read_checked read_verilog $netlist
    puts "flat_timing: read $netlist"
}
read_checked link_design brunig_lsu
puts "flat_timing: linked brunig_lsu, [llength [get_cells -hierarchical *]] instances"

# Annotate each copy of a partition with its own extraction
if {$::env(SPEF_brunig_lsu) ne ""} {
    read_checked read_spef $::env(SPEF_brunig_lsu)
    puts "flat_timing: read $::env(SPEF_brunig_lsu)"
    foreach {path level} {u_quad0 lsu_quad u_quad1 lsu_quad u_quad2 lsu_quad u_quad3 lsu_quad u_port lsu_port} {
        read_checked read_spef -path $path $::env(SPEF_$level)
        puts "flat_timing: read $::env(SPEF_$level) at $path"
    }
} else {
    puts "flat_timing: no parasitics, an estimate for trying the script only"
}

# Constraints of the top
set ::clock_tree_built 1
read_checked read_sdc constraints/brunig_lsu/$mode.sdc
puts "flat_timing: read constraints/brunig_lsu/$mode.sdc"

# Hold each partition's BIST enable off in func, as its own SDC does
# The top's SDC leaves it to the partitions' timing models, which a flat
# run does not read. The other modes leave it free, so that bist times its
# path to the collar selects at speed.
set pins [get_pins {u_quad*/u_ring_stop.bist_enable_reg/QN u_port/u_ring_stop.bist_enable_reg/QN}]
if {[llength $pins] != 5} {
    error "flat_timing: found [llength $pins] of 5 BIST enable registers"
}
if {$mode eq "func"} {
    set_case_analysis 1 $pins
    puts "flat_timing: bist_enable QN held at 1 in every partition"
} else {
    puts "flat_timing: bist_enable free in every partition"
}

# Derate the register files as the partitions' SDCs do
# They have only a typical view, so they carry 10% in place of the top's 5%.
set register_files [get_lib_cells */fakeregfile_*]
if {[llength $register_files] != 2} {
    error "flat_timing: found [llength $register_files] of 2 register file cells"
}
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files
puts "flat_timing: register files derated by 10%, [llength [get_cells -hierarchical -filter {ref_name =~ fakeregfile_*}]] instances"
set_propagated_clock [all_clocks]

# Report the worst paths and the totals
set report $out_dir/${mode}_$corner.txt
set handle [open $report w]
foreach {kind delay} {setup max hold min} {
    set wns [sta::worst_slack_cmd $delay]
    set tns [sta::total_negative_slack_cmd $delay]
    set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $kind [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
    puts "flat_timing: $line"
    puts $handle $line
}
close $handle
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report
puts "flat_timing: paths in $report"
