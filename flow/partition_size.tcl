# Partition core sizing

proc snap_nearest {value step} {
    return [expr {round($value / $step) * $step}]
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "sizing: no master $name"
    }
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Measure the synthesised netlist and derive the die from the allowances
proc partition_die_size {} {
    global target_utilisation repair_growth clock_tree_growth hold_buffers_per_macro_input \
        hold_buffer core_aspect core_margin die_step_x die_step_y tap_distance tap_master level_dir
    set cell_area 0.0
    set macro_area 0.0
    set scan_growth 0.0
    set flops 0
    set macro_inputs 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            foreach term [$master getMTerms] {
                if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" \
                        && ![string match *clk [$term getName]]} {
                    incr macro_inputs
                }
            }
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin]} {
            incr flops
            set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
        }
    }

    # Derive the core area
    set hold_area [expr {$macro_inputs * $hold_buffers_per_macro_input * [master_area $hold_buffer]}]
    set final_area [expr {$cell_area * (1 + $repair_growth + $clock_tree_growth) \
        + $scan_growth + $hold_area + $macro_area}]
    set tap_fraction [expr {[master_area $tap_master] / ($tap_distance * 0.27)}]
    set core_area [expr {$final_area / ($target_utilisation - $tap_fraction)}]

    # Shape it and snap the die to the nearest grid step
    # Snapping up added up to 7% to the quad's outline, so each side goes to
    # the nearest step and the routed check holds the result within its band.
    set core_width [expr {sqrt($core_area / $core_aspect)}]
    set die_width [snap_nearest [expr {$core_width + 2 * $core_margin}] $die_step_x]
    set die_height [snap_nearest [expr {$core_area / ($die_width - 2 * $core_margin) + 2 * $core_margin}] $die_step_y]

    set report [open $level_dir/reports/sizing.txt w]
    foreach {key value} [list synth_cell_um2 $cell_area flops $flops scan_growth_um2 $scan_growth \
            macro_inputs $macro_inputs hold_um2 $hold_area macro_um2 $macro_area final_um2 $final_area \
            repair_growth $repair_growth clock_tree_growth $clock_tree_growth \
            target_utilisation $target_utilisation core_um2 $core_area die_width $die_width die_height $die_height] {
        puts $report "$key $value"
        puts "sizing: $key $value"
    }
    close $report
    return [list [format %.3f $die_width] [format %.3f $die_height]]
}
