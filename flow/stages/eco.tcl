# Timing ECO on the routed database

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$eco_vt] eq "NULL"} {
    read_lef -library $eco_lef
}
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints flow
set_dont_use_cells

# Extract the routed parasitics for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $level_dir/eco.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before setup %.1f ps, total %.1f ps; hold %.1f ps" $setup_before [sta::total_negative_slack -max] $hold_before]

# Swap cells on failing paths to a faster flavour
# Each pass takes the worst path to every endpoint within the margin and
# moves each of its cells one flavour faster, RVT to LVT and LVT to SLVT.
# The flavours of a cell share its pins and outline, so a swap leaves
# placement and routing as they are. Clock tree cells keep their flavour,
# since a swap there would move the skew.
proc faster_twin {inst} {
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] &&
        ![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$::eco_vt" twin]} {
        return ""
    }
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells]} {
        return ""
    }
    return [lindex $cells 0]
}

proc on_clock_tree {inst} {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set eco_passes 8
set eco_paths 5000
set eco_setup_margin_ps 10
set original {}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set count 0
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 -slack_max $eco_setup_margin_ps] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} {
                continue
            }
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set twin [faster_twin $inst]
            if {$twin eq "" || [on_clock_tree $inst]} {
                continue
            }
            if {![dict exists $original $name]} {
                dict set original $name [get_property $inst ref_name]
            }
            replace_cell $inst $twin
            incr count
        }
    }
    puts [format "eco: pass %d swapped %d cells, setup %.1f ps, hold %.1f ps" $pass $count [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$count} {
        break
    }
}

# Swap the drivers of nets over the slew limit to a faster flavour
# Global routing's parasitics read some long nets of the port partition far
# lighter than extraction does, and 103 pins behind its input buffers were
# over the limit at sign-off in run r12 though none was at global route.
# Swaps made here are kept through the hold step below.
proc slew_violators {} {
    tee -variable report -quiet {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $report "\n"] {
        if {[string match {*(VIOLATED)*} $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return $pins
}

set slew_swapped {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    foreach pin_name [slew_violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            if {$pin eq ""} {
                continue
            }
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set twin [faster_twin $inst]
        if {$twin eq "" || [on_clock_tree $inst]} {
            continue
        }
        if {![dict exists $original $name]} {
            dict set original $name [get_property $inst ref_name]
        }
        dict set slew_swapped $name 1
        replace_cell $inst $twin
        incr count
    }
    puts [format "eco: slew pass %d swapped %d drivers, %d pins over the limit left" $pass $count [llength [slew_violators]]]
    if {!$count} {
        break
    }
}

# List the cells on the worst path to each endpoint within a slack
# Path ends are freed once a timing query follows a swap, so the names are
# taken before any cell changes.
proc cells_on_paths {delay slack} {
    set names {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $::eco_paths -endpoint_path_count 1 -slack_max $slack] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && [get_full_name $inst] ne ""} {
                dict set names [get_full_name $inst] 1
            }
        }
    }
    return [dict keys $names]
}

# Return swapped cells near a hold miss to their first flavour
# Flat timing of a hierarchy reads hold inside a block a few ps worse than
# the block alone, so swaps keep a margin. A cell stays on its faster
# flavour where returning it would take setup below 3 ps, since sign-off's
# own extraction read the port partition's outputs 1.4 ps worse (run r16).
set eco_hold_margin_ps 8
set setup_floor [expr {min(3.0, [sta::worst_slack -max])}]
set restored 0
set kept {}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set count 0
    foreach name [cells_on_paths min $eco_hold_margin_ps] {
        if {![dict exists $original $name] || [dict exists $slew_swapped $name] || [dict exists $kept $name]} {
            continue
        }
        set inst [get_cells $name]
        set swapped [get_property $inst ref_name]
        replace_cell $inst [lindex [get_lib_cells */[dict get $original $name]] 0]
        if {[sta::worst_slack -max] < $setup_floor} {
            replace_cell $inst [lindex [get_lib_cells */$swapped] 0]
            dict set kept $name 1
            continue
        }
        dict unset original $name
        incr count
    }
    incr restored $count
    if {!$count} {
        break
    }
}

# Move cells on paths that still miss hold one flavour slower
# Only cells that no step above has swapped, and only where setup keeps
# its margin afterwards; a swap that breaks it is taken back.
proc slower_twin {inst} {
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] &&
        ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
        return ""
    }
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells]} {
        return ""
    }
    return [lindex $cells 0]
}

set slowed 0
foreach name [cells_on_paths min 0] {
    set inst [get_cells $name]
    set twin [slower_twin $inst]
    if {[dict exists $original $name] || $twin eq "" || [on_clock_tree $inst]} {
        continue
    }
    set first [get_property $inst ref_name]
    replace_cell $inst $twin
    if {[sta::worst_slack -max] < $setup_floor} {
        replace_cell $inst [lindex [get_lib_cells */$first] 0]
        continue
    }
    dict set original $name $first
    incr slowed
}
puts [format "eco: %d cells moved slower for hold; hold %.1f ps" $slowed [sta::worst_slack -min]]

# Count the flavours
set flavours {}
foreach name [dict keys $original] {
    regexp {_([A-Z]+)$} [get_property [get_cells $name] ref_name] -> flavour
    dict incr flavours $flavour
}
puts [format "eco: %d cells swapped (%s), %d returned for hold, %d kept for setup; setup %.1f ps, total %.1f ps; hold %.1f ps" \
    [dict size $original] $flavours $restored [dict size $kept] [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Report the result
set report $level_dir/reports/eco.txt
set handle [open $report w]
puts $handle [format "setup_before_ps %.1f\nhold_before_ps %.1f\nswapped %d\nrestored %d" $setup_before $hold_before [dict size $original] $restored]
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# Apply the swaps to the routed database in a session of its own
# Extraction drops the router's patches from the database in memory, so
# this session's database is not saved. The swaps are written out and a
# fresh session applies them to the routed database.
set swaps $level_dir/eco_swaps.tcl
set handle [open $swaps w]
foreach name [dict keys $original] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    puts $handle [list swap_cell [$inst getName] [[$inst getMaster] getName]]
}
close $handle
exec openroad -exit -no_init flow/stages/eco_apply.tcl >@ stdout 2>@ stderr
