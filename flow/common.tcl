# Flow session setup

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set previous_stage [expr {[info exists ::env(PREVIOUS_STAGE)] ? $::env(PREVIOUS_STAGE) : ""}]
source flow/platform.tcl
source flow/$level/settings.tcl
file mkdir $level_dir/reports

# Liberty for each analysis corner
# Partition abstracts come from their own placed databases.
proc read_libraries {{corners {ss}}} {
    global macro_masters partition_masters platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [concat [corner_libs $corner] [corner_libs $corner $::eco_vt]] {
            read_liberty {*}$corner_arg $lib
        }
        foreach master $macro_masters {
            read_liberty {*}$corner_arg [macro_lib $master]
        }
        foreach master $partition_masters {
            read_liberty {*}$corner_arg [partition_lib $master $corner]
        }
    }
}

proc partition_lef {master} {
    return build/$master/abstract/$master.lef
}

proc partition_lib {master corner} {
    return build/$master/abstract/${master}_$corner.lib
}

proc open_checkpoint {stage} {
    global level_dir
    puts "flow: reading $level_dir/$stage.odb"
    read_db $level_dir/$stage.odb
}

proc save_checkpoint {stage} {
    global level_dir
    write_db $level_dir/$stage.odb
    puts "flow: wrote $level_dir/$stage.odb"
}

# Read a mode's SDC and stop on any warning from it
# A name that matches nothing only warns in OpenSTA, so the messages are
# captured and turned into an error.
proc read_constraints {{mode func}} {
    global level
    set sdc constraints/$level/$mode.sdc
    tee -variable messages -quiet [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^\[?(?:WARNING|ERROR).*$} $messages]
    foreach line $problems {
        puts "flow: $sdc: $line"
    }
    if {[llength $problems]} {
        error "flow: $sdc gave [llength $problems] warnings"
    }
    puts "flow: read $sdc"
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Synthesis keeps scan flops out, but once the flops are swapped the
# resizer may size them, since a link output needs a strong one.
proc set_dont_use_cells {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        if {$pattern eq "SDF*"} {
            continue
        }
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Standard-cell, tap and macro area over the core
proc utilisation {} {
    set block [ord::get_db_block]
    set used 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        incr used [expr {[$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set used_um2 [expr {double($used) / $units / $units}]
    set core_um2 [expr {double([$core dx]) * [$core dy] / $units / $units}]
    return [list $used_um2 $core_um2 [expr {100.0 * $used_um2 / $core_um2}]]
}

proc report_stage {stage} {
    global level_dir
    lassign [utilisation] used core percent
    set report $level_dir/reports/$stage.txt
    set handle [open $report w]
    puts $handle [format "stage %s\ninstances %d\nused_um2 %.1f\ncore_um2 %.1f\nutilisation_pct %.2f" \
        $stage [llength [[ord::get_db_block] getInsts]] $used $core $percent]
    close $handle
    puts [format "flow: %s utilisation %.1f%% (%.0f of %.0f um2)" $stage $percent $used $core]
}
