# Partition port budgets

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/handoff_budget.tcl PARTITION OUT.toml"
    exit 2
}
lassign $argv level out_file
set modes {func bist shift flow}

# Record what a mode's SDC sets
# Each mode is read in an interpreter of its own, in which the SDC commands
# only record their arguments. An SDC command that is not known here stops
# the script, so that nothing is left out of the budget unseen.
set patterns {}
proc record_delay {mode direction args} {
    global delays patterns groups
    set sides {min max}
    set value ""
    set object ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock - -reference_pin {incr index}
            -add_delay {}
            -max - -min {set sides [list [string range $word 1 end]]}
            default {
                if {$value eq ""} {
                    set value $word
                } else {
                    set object $word
                }
            }
        }
    }
    if {[lindex $object 0] ne "ports"} {
        error "budget: $mode: set_${direction}_delay on [lindex $object 0], not on ports"
    }
    set group [lrange $object 1 end]
    foreach pattern $group {
        if {![dict exists $patterns $pattern]} {
            dict set patterns $pattern $direction
            dict set groups $pattern $group
        } elseif {[dict get $patterns $pattern] ne $direction} {
            error "budget: $pattern has both input and output delays"
        }
        foreach side $sides {
            dict set delays $pattern $mode $side $value
        }
    }
}

proc record_clock {mode args} {
    global clocks
    set options [dict create {*}[lrange $args 0 end-1]]
    dict set clocks $mode period_ps [dict get $options -period]
}

# The flow's extra setup margin at the register files' clock pins is the
# partition's own, so only the clock's uncertainty enters the budget.
proc record_uncertainty {mode args} {
    global clocks
    lassign $args side value object
    if {[lindex $object 0] eq "clocks"} {
        dict set clocks $mode [string range $side 1 end]_uncertainty_ps $value
    }
}

proc record_driver {mode args} {
    global driver
    set driver [dict get [lrange $args 0 end-1] -lib_cell]
}

proc record_load {mode value object} {
    global load
    set load $value
}

# Source the level's own SDC files but not the sign-off command's
# That file measures the mean clock arrival on a placed design. Here
# at_mean_arrival only has to name the clock, as before the clock tree.
proc source_file {mode child path} {
    if {[string match constraints/* $path]} {
        return [$child invokehidden source $path]
    }
    if {[file tail $path] ne "sdc.tcl"} {
        error "budget: $mode: unexpected source $path"
    }
    $child eval {proc at_mean_arrival {clock} {return [list -clock $clock]}}
}

foreach mode $modes {
    set child [interp create]
    $child hide source
    $child alias source source_file $mode $child
    $child alias set_input_delay record_delay $mode input
    $child alias set_output_delay record_delay $mode output
    $child alias create_clock record_clock $mode
    $child alias set_clock_uncertainty record_uncertainty $mode
    $child alias set_driving_cell record_driver $mode
    $child alias set_load record_load $mode
    # Case analysis and derates act inside the partition only
    foreach command {set_case_analysis set_timing_derate} {
        $child eval [list proc $command {args} {}]
    }
    foreach {command kind} {get_ports ports get_pins pins get_clocks clocks get_lib_cells lib_cells} {
        $child eval [list proc $command {patterns} "return \[concat $kind \$patterns\]"]
    }
    $child eval {proc all_inputs {} {return {ports inputs}}}
    $child eval {proc all_outputs {} {return {ports outputs}}}
    $child eval {proc unknown {args} {error "budget: unknown SDC command [lindex $args 0]"}}
    $child eval [list source constraints/$level/$mode.sdc]
    interp delete $child
    puts "budget: read constraints/$level/$mode.sdc"
}

# Read the sign-off bounds
# Only the [[timing.port]] tables of the configuration are read.
set bounds {}
set in_port_table 0
set handle [open signoff/$level.toml]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
        if {$in_port_table} {
            lappend bounds $table
        }
        set in_port_table [expr {$line eq {[[timing.port]]}}]
        set table {}
        continue
    }
    if {!$in_port_table || ![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
        continue
    }
    if {[regexp {^\[(.*)\]$} $value -> items]} {
        set value {}
        foreach item [split $items ,] {
            lappend value [string trim [string trim $item] \"]
        }
    } else {
        set value [string trim $value \"]
    }
    dict set table $key $value
}
close $handle
if {$in_port_table} {
    lappend bounds $table
}
puts "budget: read [llength $bounds] port entries of signoff/$level.toml"

# The first entry that matches a port binds it, as in sign-off
proc signoff_bound {pattern direction} {
    global bounds
    set name [string trimright $pattern *]
    foreach entry $bounds {
        if {"func" ni [dict get $entry modes] || ![string match [dict get $entry name] $name]} {
            continue
        }
        if {[dict exists $entry ${direction}_ns]} {
            return [dict get $entry ${direction}_ns]
        }
        return ""
    }
    return ""
}

proc number {value} {
    if {$value == round($value)} {
        return [expr {round($value)}]
    }
    return $value
}

proc delay_pair {pattern mode} {
    global delays
    foreach side {min max} {
        if {![dict exists $delays $pattern $mode $side]} {
            error "budget: $pattern has no $side delay in $mode"
        }
        lappend pair [number [dict get $delays $pattern $mode $side]]
    }
    return "\[[join $pair {, }]\]"
}

# Write the budget
# Ports of one SDC group that share every delay and bound are listed together.
set handle [open $out_file w]
puts $handle "# $level port budgets"
puts $handle "# Written by make handoff from constraints/$level and signoff/$level.toml."
puts $handle "# Delays are \[min, max\] in ps from the mean clock arrival at the"
puts $handle "# partition's registers. \"closed\" is the flow's own mode, against which"
puts $handle "# placement, repair and the timing ECO closed the partition. signoff_ns is"
puts $handle "# the bound that sign-off holds the SDC to in func and bist."
puts $handle ""
puts $handle "level = \"$level\""
puts $handle "driver = \"$driver\""
puts $handle "load_ff = [number $load]"
puts $handle ""
puts $handle "\[clock\]"
foreach mode {func bist shift} {
    set fields {}
    foreach {key value} [dict get $clocks $mode] {
        lappend fields "$key = [number $value]"
    }
    puts $handle "$mode = \{[join $fields {, }]\}"
}

set written {}
set group_count 0
foreach pattern [dict keys $patterns] {
    if {[dict exists $written $pattern]} {
        continue
    }
    set direction [dict get $patterns $pattern]
    set signature {}
    foreach mode $modes {
        lappend signature [delay_pair $pattern $mode]
    }
    lappend signature [signoff_bound $pattern $direction]
    set members {}
    foreach other [dict get $groups $pattern] {
        set other_signature {}
        foreach mode $modes {
            lappend other_signature [delay_pair $other $mode]
        }
        lappend other_signature [signoff_bound $other $direction]
        if {$other_signature eq $signature && ![dict exists $written $other]} {
            lappend members "\"$other\""
            dict set written $other 1
        }
    }
    puts $handle ""
    puts $handle "\[\[group\]\]"
    puts $handle "ports = \[[join $members {, }]\]"
    puts $handle "direction = \"$direction\""
    foreach mode {func bist shift} value [lrange $signature 0 2] {
        puts $handle "$mode = $value"
    }
    puts $handle "closed = [lindex $signature 3]"
    set bound [lindex $signature 4]
    if {$bound ne ""} {
        puts $handle "signoff_ns = \[[join $bound {, }]\]"
    }
    incr group_count
}
close $handle
puts "budget: wrote $out_file with $group_count port groups"
