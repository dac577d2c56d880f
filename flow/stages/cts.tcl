# Clock tree

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
read_libraries
read_constraints flow
set_parasitics
set_dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Level's own steps around the tree
if {[file exists flow/$level/cts.tcl]} {
    source flow/$level/cts.tcl
}
if {[info procs before_clock_tree] ne ""} {
    before_clock_tree
}

# Register files leave the tree builder
# The builder would put them on a macro tree of their own, clocked well
# before the flops; they are hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeregfile* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# Build the tree, on the level's own clock nets where it names them
set tree_nets {}
if {[info exists clock_tree_nets]} {
    set tree_nets [list -clk_nets $clock_tree_nets]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets {*}$tree_nets

# Give each register file a leaf buffer of its own
# The new buffer sits at the macro's clock pins and is driven from the
# branch of the nearest leaf buffer, so the macro is clocked with the
# flops around it.
proc leaf_buffers {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![string match BUF* $name] && ![string match ICG* $name]} {
                continue
            }
            set output [$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            set drives_flop 0
            foreach load [[$output getNet] getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    set drives_flop 1
                }
            }
            if {$drives_flop && [string match BUF* $name]} {
                lappend leaves $inst
            }
            lappend queue [$output getNet]
        }
    }
    return $leaves
}

set macro_pins {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set leaf_cache {}
set macro_buffers 0
dict for {name entries} $macro_pins {
    lassign [lindex $entries 0] iterm root
    if {![dict exists $leaf_cache [$root getName]]} {
        dict set leaf_cache [$root getName] [leaf_buffers $root]
    }
    set leaves [dict get $leaf_cache [$root getName]]
    if {![llength $leaves]} {
        error "cts: no leaf buffer of [$root getName] for $name"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # Hang it one level above the leaf, since a macro's two clock pins
    # load it about twice as much as a leaf's flops.
    set branch [[$best findITerm A] getNet]
    set parent [[$branch getFirstOutput] getInst]
    if {[string match BUF* [[$parent getMaster] getName]]} {
        set branch [[$parent findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] "clock_macro_buffer_[incr macro_buffers]"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$buffer getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
}
puts "cts: [dict size $macro_pins] register files clocked from leaf buffers of their own"
if {[info procs after_clock_tree] ne ""} {
    after_clock_tree
}

detailed_placement
check_placement -verbose

# Report the tree at SS with placement parasitics
set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_skew > $level_dir/reports/cts_skew.txt
report_clock_latency > $level_dir/reports/cts_latency.txt
puts "cts: [llength [get_cells -hierarchical -filter {ref_name =~ BUF*} -quiet]] buffers in the netlist"

report_stage $stage
save_checkpoint $stage
