# Top clock trunk and balance

# Take the partitions' root gates off the tree
# Each partition's own tree adds some 250 ps behind its root gate, so the
# gates are fed from a trunk of their own, well ahead of the top's flops.
proc before_clock_tree {} {
    global block partition_gates
    set partition_gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_root.* [$inst getName]]} {
            set clock_pin [$inst findITerm CLK]
            lappend partition_gates $clock_pin
            $clock_pin disconnect
        }
    }
    puts "cts: [llength $partition_gates] partition root gates taken off the tree"
}

proc place_clock_buffer {name x y driver_net} {
    global block db clock_root_buffer
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

# Internal insertion delay of a partition, from its slow timing view
proc partition_insertion {master} {
    set handle [open build/$master/abstract/${master}_ss.lib]
    set text [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value] || $value <= 0} {
        error "cts: no clock insertion delay in the slow view of $master"
    }
    return $value
}

# Mean arrival at the top's flops and at each partition's flops, in ps
proc clock_balance {} {
    global partition_gates
    estimate_parasitics -placement
    set top [mean_clock_arrival clk]
    set partitions {}
    foreach clock_pin $partition_gates {
        set gate [$clock_pin getInst]
        set gated_net [[$gate findITerm GCLK] getNet]
        foreach iterm [$gated_net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set arrival [sta::time_sta_ui [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]] 0]]
                lappend partitions [expr {$arrival + [partition_insertion [$master getName]]}]
            }
        }
    }
    return [list $top $partitions]
}

# Feed the gates from a trunk and delay the top's own tree to match
# The trunk runs from a buffer at the clock port to the die's centre,
# and from there to one buffer between each pair of quads and one above
# the port partition, so every gate sees about the same wire.
proc after_clock_tree {} {
    global block partition_gates clock_delay_buffer
    set ::clock_tree_built 1
    set clock_net [$block findNet clk]
    set root_buffers {}
    foreach iterm [$clock_net getITerms] {
        lappend root_buffers [$iterm getInst]
    }
    set port [[$block findBTerm clk] getBBox]
    set gate_x {}
    set gate_y {}
    foreach clock_pin $partition_gates {
        lassign [[$clock_pin getInst] getLocation] x y
        lappend gate_x $x
        lappend gate_y $y
    }
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set north_y [tcl::mathfunc::max {*}$gate_y]
    set trunk [place_clock_buffer clock_trunk_port [expr {[$port xMax] + 2000}] [$port yMin] $clock_net]
    set centre [place_clock_buffer clock_trunk_centre $centre_x $north_y $trunk]
    set branches {}
    foreach clock_pin $partition_gates x $gate_x y $gate_y {
        set key [expr {$y < $north_y ? "south" : ($x < $centre_x ? "west" : "east")}]
        dict lappend branches $key [list $clock_pin $x $y]
    }
    dict for {key gates} $branches {
        set sum_x 0
        set sum_y 0
        foreach gate $gates {
            set sum_x [expr {$sum_x + [lindex $gate 1]}]
            set sum_y [expr {$sum_y + [lindex $gate 2]}]
        }
        set net [place_clock_buffer clock_trunk_$key [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}] $centre]
        foreach gate $gates {
            [lindex $gate 0] connect $net
        }
    }

    # Delay the top's own tree until its flops meet the partitions' flops
    lassign [clock_balance] top partitions
    set target [expr {([tcl::mathfunc::min {*}$partitions] + [tcl::mathfunc::max {*}$partitions]) / 2}]
    puts [format "cts: top flops at %.1f ps, partition flops at %s ps" $top [join [lmap value $partitions {format %.1f $value}] " "]]
    set count 0
    while {$top < $target - 10 && $count < 16} {
        incr count
        set driver_net $clock_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clock_top_delay_$count]
        lassign [[lindex $root_buffers 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clock_top_delay_${count}_net"]
        $net setSigType CLOCK
        foreach root $root_buffers {
            set input [$root findITerm A]
            $input disconnect
            $input connect $net
        }
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        set root_buffers [list $buffer]
        lassign [clock_balance] top partitions
        puts [format "cts: %d delay buffers, top flops at %.1f ps against %.1f ps" $count $top $target]
    }
    if {$top > $target + 15} {
        puts [format "cts: top flops %.1f ps after the partitions' flops" [expr {$top - $target}]]
    }
    set report [open $::level_dir/reports/clock_balance.txt w]
    puts $report [format "top_flops_ps %.1f" $top]
    puts $report "partition_flops_ps [join [lmap value $partitions {format %.1f $value}] " "]"
    puts $report "delay_buffers $count"
    close $report
}
