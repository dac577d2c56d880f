# Top clock trunk and balance

set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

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

    # Give each region of the top's registers a tree of its own
    # One tree over the tag FIFO in the east, the configuration units in the
    # west and the clock root in the middle spread the FIFO's own flops over
    # 182 ps at SS, and hold repair then broke its setup by 327 ps (scratch
    # run on the r07 views). Each region's flops hang on a root buffer at
    # their centre, the tree builder clocks each region alone, and the roots
    # are balanced after it.
    global clock_tree_nets region_roots
    set groups [dict create tag_fifo {u_tag_fifo.*} configuration {u_cfg_decoder.* u_bist_controller.*}]
    # Split the rest, mostly the clock root's slices by their gates, in thirds
    # across the die, so that each third's tree stays near one branch.
    set die [$block getDieArea]
    set third [expr {([$die xMax] - [$die xMin]) / 3}]
    # Each clock root slice, held at its partition's gate, gets a root of its
    # own: in the centre third the slices of quads 1 and 2 and of the port
    # partition lay some 110 um apart on one tree, and sign-off of run r14
    # found quad 1's awake register 78 ps from the mean arrival of the port
    # registers, where it allows 30.
    set members {}
    foreach iterm [[$block findNet clk] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set name [[$iterm getInst] getName]
        set key [lindex {other_west other_centre other_east} [expr {min(2, max(0, ($x - [$die xMin]) / $third))}]]
        if {[regexp {^u_clock_root\.(awake|idle_count|wake)\\?\[(\d)\\?\]} $name -> unit slice]} {
            set key slice_$slice
        }
        dict for {group patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set key $group
                }
            }
        }
        dict lappend members $key $iterm
    }
    set clock_tree_nets {}
    set region_roots {}
    dict for {key iterms} $members {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $iterms]
        set net [place_clock_buffer clock_region_$key [expr {$sum_x / $count}] [expr {$sum_y / $count}] [$block findNet clk]]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend clock_tree_nets [$net getName]
        dict set region_roots $key [$block findInst clock_region_$key]
        puts "cts: $count clock pins of $key on a root of their own"
    }
}

# Remove buffers below a net that no longer drive anything
proc remove_dangling_buffers {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            incr removed [remove_dangling_buffers $output]
        }
        if {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }
    return $removed
}

# Mean clock arrival at the flops behind one region root, in ps
# The arrival is midway between early and late, as for the partitions'
# flops and the sign-off's mean arrival. The late arrival alone put the
# regions' flops 40 ps before the partitions' (run r19).
proc region_arrival {root} {
    estimate_parasitics -placement
    set values {}
    set queue [list [[$root findITerm Y] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early ne "" && $late ne ""} {
                lappend values [expr {($early + $late) / 2.0}]
            }
        }
    }
    if {![llength $values]} {
        error "cts: no clock arrival behind [$root getName]"
    }
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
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

# Give every load of a clock net that lies further than span_um from the
# driver a repeater halfway to it, and repeat below the repeater. A point
# that falls inside a partition is left without one, since the top routes
# over the partitions on M7 only and places no cell there.
proc repeat_long_loads {net span_um} {
    global block
    set units [$block getDbUnitsPerMicron]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "cts: no driver on [$net getName]"
    }
    lassign [$driver getLocation] driver_x driver_y
    set added 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $units}]
        if {$distance <= $span_um} {
            continue
        }
        set mid_x [expr {($x + $driver_x) / 2}]
        set mid_y [expr {($y + $driver_y) / 2}]
        set blocked 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                if {$mid_x >= [$box xMin] && $mid_x <= [$box xMax] && $mid_y >= [$box yMin] && $mid_y <= [$box yMax]} {
                    set blocked 1
                }
            }
        }
        if {$blocked} {
            puts [format "cts: %.1f um from %s to %s, halfway inside a partition" $distance [$driver getName] [[$iterm getInst] getName]]
            continue
        }
        set name clock_repeater_[incr ::clock_repeater_count]
        set new_net [place_clock_buffer $name $mid_x $mid_y $net]
        $iterm disconnect
        $iterm connect $new_net
        incr added
        incr added [repeat_long_loads $new_net $span_um]
    }
    return $added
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
                dict set partitions [$gate getName] [expr {$arrival + [partition_insertion [$master getName]]}]
            }
        }
    }
    return [list $top $partitions]
}

# Put a delay buffer ahead of the given sinks
proc insert_delay {name driver_net sinks} {
    global block clock_delay_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] $name]
    lassign [[[lindex $sinks 0] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Feed the gates and the top's regions from a trunk and balance them
# The trunk runs from a buffer at the clock port, on the south edge under
# the port partition, up to the channel above it at the die's centre, and
# from there to one buffer between each pair of quads and one at the port
# partition's gate, so every gate sees about the same wire.
proc after_clock_tree {} {
    global block partition_gates clock_balance_tolerance_ps region_roots
    set ::clock_tree_built 1
    set clock_net [$block findNet clk]

    # Take the regions' roots off the clock net and drop what fed them
    # The tree builder buffers the clock net out to the roots, which lie
    # across the die. Those buffers would hang on the port with nothing to
    # drive once the roots move to the trunk, and added 46 fF and 381 ps of
    # slew at the clock port.
    dict for {key root} $region_roots {
        [$root findITerm A] disconnect
    }
    remove_dangling_buffers $clock_net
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
    set core [$block getCoreArea]
    set port_x [expr {min(max(([$port xMin] + [$port xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set port_y [expr {min(max(([$port yMin] + [$port yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    set trunk [place_clock_buffer clock_trunk_port $port_x $port_y $clock_net]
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

    # Feed each region's tree from the nearest branch point of the trunk
    # The top's registers then share the trunk with the nearest partitions'
    # flops as far as the centre, which OCV does not charge to the paths
    # between them. Fed from the centre itself, the roots loaded the centre
    # buffer with some 300 um more wire, and the root gates saw the clock
    # 350 ps after the port. Each branch point has a feed buffer beside its
    # branch buffer, so that the branch drives only its root gates: on one
    # net with the roots, quad 0's gate saw 67 ps of slew at TT at the clock
    # tree against sign-off's 60 ps at registers' clock pins, and run r14's
    # sign-off read up to 175 ps on seven clock pins.
    global region_roots
    set feeds {}
    dict for {key root} $region_roots {
        lassign [$root getLocation] root_x root_y
        set nearest ""
        foreach branch [dict keys $branches] {
            lassign [[$block findInst clock_trunk_$branch] getLocation] x y
            set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $branch
                set nearest_distance $distance
            }
        }
        if {![dict exists $feeds $nearest]} {
            lassign [[$block findInst clock_trunk_$nearest] getLocation] x y
            dict set feeds $nearest [place_clock_buffer clock_feed_$nearest $x $y $centre]
        }
        set input [$root findITerm A]
        $input disconnect
        $input connect [dict get $feeds $nearest]
        puts "cts: $key tree fed from the $nearest branch point"
    }

    # Repeat the trunk's long wires
    # A load more than clock_trunk_span_um from its driver gets a repeater
    # halfway, until every wire of the trunk is within the span.
    set repeaters 0
    foreach net_name [concat clock_trunk_centre_net [lmap key [dict keys $branches] {string cat clock_trunk_${key}_net}] \
            [lmap key [dict keys $feeds] {string cat clock_feed_${key}_net}]] {
        incr repeaters [repeat_long_loads [$block findNet $net_name] $::clock_trunk_span_um]
    }
    puts "cts: $repeaters repeaters on the trunk"

    # Delay the earliest branch while that narrows the partitions' spread
    # A delay buffer takes some 30 ps at SS, three times the tolerance, and
    # delaying every early branch each round overshot and chased itself for
    # eight rounds, which put eleven delay buffers and some 130 ps into the
    # trunk (scratch run on the r07 views). A buffer that widens the spread
    # is taken out again, and the loop ends there.
    set gate_branch {}
    dict for {key gates} $branches {
        foreach gate $gates {
            dict set gate_branch [[[lindex $gate 0] getInst] getName] $key
        }
    }
    for {set round 0} {$round < 8} {incr round} {
        lassign [clock_balance] top partitions
        set values [dict values $partitions]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$spread <= $clock_balance_tolerance_ps} {
            break
        }
        set earliest ""
        dict for {gate arrival} $partitions {
            if {$earliest eq "" || $arrival < [dict get $partitions $earliest]} {
                set earliest $gate
            }
        }
        set key [dict get $gate_branch $earliest]
        set branch_input [[$block findInst clock_trunk_$key] findITerm A]
        set driver_net [$branch_input getNet]
        set buffer [insert_delay clock_branch_delay_${key}_$round $driver_net [list $branch_input]]
        lassign [clock_balance] top partitions
        set values [dict values $partitions]
        set new_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        puts [format "cts: delay on the %s branch, partition spread %.1f to %.1f ps" $key $spread $new_spread]
        if {$new_spread >= $spread} {
            set delayed_net [$branch_input getNet]
            $branch_input disconnect
            $branch_input connect $driver_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delayed_net
            puts "cts: delay taken out again"
            break
        }
    }

    # Delay each region's root until its flops meet the partitions' flops
    # A delay that would take a region past the target by more than the
    # tolerance is taken out again.
    lassign [clock_balance] top partitions
    set values [dict values $partitions]
    set target [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    set count 0
    dict for {key root} $region_roots {
        set arrival [region_arrival $root]
        for {set step 0} {$step < 16 && $arrival < $target - $clock_balance_tolerance_ps} {incr step} {
            set input [$root findITerm A]
            set driver_net [$input getNet]
            set buffer [insert_delay clock_top_delay_${key}_$step $driver_net [list $input]]
            set before $arrival
            set arrival [region_arrival $root]
            if {$arrival > $target + $clock_balance_tolerance_ps && $target - $before < $arrival - $target} {
                set delayed_net [$input getNet]
                $input disconnect
                $input connect $driver_net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $delayed_net
                set arrival $before
                break
            }
            incr count
        }
        puts [format "cts: %s flops at %.1f ps against %.1f ps" $key $arrival $target]
    }
    lassign [clock_balance] top partitions
    set values [dict values $partitions]
    set report [open $::level_dir/reports/clock_balance.txt w]
    puts $report [format "top_flops_ps %.1f" $top]
    puts $report "partition_flops_ps [join [lmap value $values {format %.1f $value}] " "]"
    puts $report "delay_buffers $count"
    close $report
    puts [format "cts: top flops at %.1f ps, partition flops from %.1f to %.1f ps" $top \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
