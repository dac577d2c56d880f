# Hand-off views check

source flow/platform.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/checks/handoff/work"}]
set partitions {lsu_quad lsu_port}
set levels [concat $partitions brunig_lsu]
set corners {ss tt ff}
set modes {func bist shift flow}
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# First bytes of a file, as text
proc file_head {path size} {
    set handle [open $path rb]
    set text [read $handle $size]
    close $handle
    return $text
}

# List every view with a pattern that its opening must hold
# Views that OpenROAD reads below need no pattern of their own.
set views {}
foreach level $levels {
    dict set views $level/$level.gds {}
    dict set views $level/$level.v "module\\s+$level\\s*\\("
    foreach corner $corners {
        dict set views $level/${level}_$corner.spef "^\\*SPEF.*\\*DESIGN\\s+\"$level\""
    }
    foreach mode $modes {
        dict set views $level/${level}_$mode.sdc {create_clock -name clk}
    }
    dict set views $level/$level.lef {}
    foreach corner $corners {
        dict set views $level/${level}_$corner.lib {}
    }
}
foreach level $partitions {
    dict set views $level/${level}_budget.toml "level = \"$level\".*\\\[\\\[group\\\]\\\]"
}
puts "check_handoff: [dict size $views] views expected in $handoff_dir"

# Check that each view is there and opens as its format
# A GDS stream starts with its HEADER record (6 bytes, type 0x0002).
set present {}
dict for {name pattern} $views {
    set path $handoff_dir/$name
    if {![file isfile $path]} {
        fail "missing $name"
        continue
    }
    if {[file size $path] == 0} {
        fail "empty $name"
        continue
    }
    if {[string match *.gds $name]} {
        binary scan [file_head $path 4] H8 header
        if {$header ne "00060002"} {
            fail "$name does not start with a GDS header record ($header)"
            continue
        }
    } elseif {$pattern ne "" && ![regexp $pattern [file_head $path 65536]]} {
        fail "$name does not match /$pattern/ in its first 64 kB"
        continue
    }
    dict set present $name 1
}
puts "check_handoff: [dict size $present] views present and well formed"

# Read every LEF
read_lef $tech_lef
set db [ord::get_db]
foreach level $levels {
    set name $level/$level.lef
    if {![dict exists $present $name]} {
        continue
    }
    if {[catch {read_lef -library $handoff_dir/$name} message]} {
        fail "$name does not read: $message"
        continue
    }
    set master [$db findMaster $level]
    if {$master eq "NULL"} {
        fail "$name holds no macro $level"
        continue
    }
    puts [format "check_handoff: read %s, %s %.3f x %.3f um, %d pins" $name [$master getType] \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]]]
}

# Read every Liberty, each at its own corner
define_corners {*}$corners
foreach level $levels {
    foreach corner $corners {
        set name $level/${level}_$corner.lib
        if {![dict exists $present $name]} {
            continue
        }
        if {[catch {read_liberty -corner $corner $handoff_dir/$name} message]} {
            fail "$name does not read: $message"
            continue
        }
        set cell [get_lib_cells -quiet ${level}_$corner/$level]
        if {![llength $cell]} {
            fail "$name holds no cell $level in library ${level}_$corner"
            continue
        }
        puts "check_handoff: read $name"
    }
}

# Check that each corner's view has its own clock insertion
# A view written with several corners loaded gets the slow corner's clock
# tree, so the insertion must fall from SS to TT to FF.
foreach level $levels {
    set insertion {}
    foreach corner $corners {
        set name $level/${level}_$corner.lib
        if {![dict exists $present $name]} {
            continue
        }
        set handle [open $handoff_dir/$name]
        set text [read $handle]
        close $handle
        if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
            fail "$name has no max_clock_tree_path on its clock"
            continue
        }
        lappend insertion $corner $value
    }
    if {[dict size $insertion] != [llength $corners]} {
        continue
    }
    if {!([dict get $insertion ss] > [dict get $insertion tt] && [dict get $insertion tt] > [dict get $insertion ff])} {
        fail "$level: clock insertion of the views does not fall from SS to FF ($insertion ps)"
    } else {
        puts "check_handoff: $level clock insertion [join [dict values $insertion] { / }] ps at [join $corners { / }]"
    }
}

# Link the top's views into an empty tile
# The wrapper instantiates the ring once and ties nothing, so the link
# needs exactly the top's LEF macro and its Liberty cell.
file mkdir $work_dir
set wrapper $work_dir/handoff_tile.v
set handle [open $wrapper w]
puts $handle "module handoff_tile;\n  brunig_lsu u_ring ();\nendmodule"
close $handle
if {[catch {read_verilog $wrapper; link_design handoff_tile} message]} {
    fail "the top's views do not link into handoff_tile: $message"
} else {
    set inst [[ord::get_db_block] findInst u_ring]
    set lef_pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set lef_pins [$mterm getName] 1
        }
    }
    set lib_pins {}
    foreach pin [get_pins u_ring/*] {
        set name [get_property $pin lib_pin_name]
        if {$name ni {VDD VSS}} {
            dict set lib_pins $name 1
        }
    }
    set lef_only {}
    foreach name [dict keys $lef_pins] {
        if {![dict exists $lib_pins $name]} {
            lappend lef_only $name
        }
    }
    set lib_only {}
    foreach name [dict keys $lib_pins] {
        if {![dict exists $lef_pins $name]} {
            lappend lib_only $name
        }
    }
    if {[llength $lef_only] || [llength $lib_only]} {
        fail "the top's LEF and Liberty differ: [llength $lef_only] pins only in LEF ([lrange $lef_only 0 4]), [llength $lib_only] only in Liberty ([lrange $lib_only 0 4])"
    } else {
        puts "check_handoff: linked brunig_lsu into handoff_tile, [dict size $lef_pins] signal pins in both LEF and Liberty"
    }
}

if {$failures} {
    puts "check_handoff: FAIL $failures problems in $handoff_dir"
    exit 1
}
puts "check_handoff: PASS every view of [join $levels {, }] is present and reads"
