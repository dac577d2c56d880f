# Integration figures of a routed build
# Usage: BUILD=build openroad -no_init -exit scripts/integration_figures.tcl

# Read the routed top
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database $build/brunig_lsu/final.odb
if {![file exists $database]} {
    error "integration_figures: no routed top database $database"
}
puts "integration_figures: reading $database"
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Convert database units to um
proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

# Report outlines and origins
puts [format "block outline %s x %s um" [um [$die dx]] [um [$die dy]]]
set quads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {lsu_quad lsu_port}} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    puts [format "%s (%s) outline %s x %s um, origin (%s, %s), %s" [$inst getName] $master \
        [um [$box getDX]] [um [$box getDY]] [um $x] [um $y] [$inst getOrient]]
    if {$master eq "lsu_quad"} {
        lappend quads [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
        set port_box [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
if {[llength $quads] != 4 || ![info exists port_box]} {
    error "integration_figures: expected four lsu_quad and one lsu_port instance"
}

# Measure channels and edge strips
set quads [lsort -integer -index 0 $quads]
for {set index 1} {$index < 4} {incr index} {
    set gap [expr {[lindex $quads $index 0] - [lindex $quads [expr {$index - 1}] 1]}]
    puts "channel between quads [expr {$index - 1}] and $index: [um $gap] um"
}
set quad_bottom [tcl::mathfunc::min {*}[lmap quad $quads {lindex $quad 2}]]
set quad_top [tcl::mathfunc::max {*}[lmap quad $quads {lindex $quad 3}]]
puts "channel above lsu_port: [um [expr {$quad_bottom - [lindex $port_box 3]}]] um"
puts [format "strips: west %s, east %s, south %s, north %s um" \
    [um [expr {[lindex $quads 0 0] - [$die xMin]}]] [um [expr {[$die xMax] - [lindex $quads end 1]}]] \
    [um [expr {[lindex $port_box 2] - [$die yMin]}]] [um [expr {[$die yMax] - $quad_top}]]]

# Count signal pins by edge and group
# A west pin counts in the row and in its scan group, because the notes give
# the span of the whole row and the position of each chain group.
set counts [dict create north 0 south 0 west 0 east 0]
set spans [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } else {
        error "integration_figures: pin $name is not on the outline"
    }
    dict incr counts $edge
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit 0
    }
    switch -regexp -- $bus {
        {^pe_(in|out)_data$} {set group "elements of quad [expr {$bit / 256}]"}
        {^pe_} {set group "elements of quad [expr {$bit / 4}]"}
        {^l1_req_data$} {set group "bank [expr {$bit / 128}]"}
        {^l1_rsp_data$} {set group "bank [expr {$bit / 76}]"}
        {^l1_} {set group "bank $bit"}
        {^scan_(in|out)$} {set group "$bus from bit [expr {$bit < 40 ? $bit / 8 * 8 : 40}]"}
        {^clk$} {set group clk}
        default {set group "row"}
    }
    set groups [list $group]
    if {$edge eq "west"} {
        set groups [lsort -unique [list row $group]]
    }
    foreach group $groups {
        set key "$edge $group"
        if {[dict exists $spans $key]} {
            lassign [dict get $spans $key] low high pins layers
            dict set spans $key [list [expr {min($low, $along)}] [expr {max($high, $along)}] \
                [incr pins] [lsort -unique [concat $layers $layer]]]
        } else {
            dict set spans $key [list $along $along 1 $layer]
        }
    }
    if {$name eq "clk"} {
        puts [format "clk at (%s, %s) um on %s" [um $x] [um $y] $layer]
    }
}
# Report pin counts and spans
dict for {edge count} $counts {
    puts "pins on the $edge edge: $count"
}
puts "pins in all: [tcl::mathop::+ {*}[dict values $counts]]"
foreach key [lsort -dictionary [dict keys $spans]] {
    lassign [dict get $spans $key] low high pins layers
    puts [format "pin group %s: %d pins on %s, %s to %s um" $key $pins [join $layers ,] [um $low] [um $high]]
}

# Measure the M9 supply straps
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    if {$term eq "NULL"} {
        error "integration_figures: no $net pin"
    }
    set centres {}
    set widths {}
    set bottom [$die yMax]
    set top [$die yMin]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend widths [expr {[$box xMax] - [$box xMin]}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set top [expr {max($top, [$box yMax])}]
        }
    }
    if {![llength $centres]} {
        error "integration_figures: no M9 strap on $net"
    }
    set centres [lsort -integer $centres]
    set steps {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
        lappend steps [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
    }
    set steps [lsort -unique -integer $steps]
    puts [format "%s straps on M9: %d, %s um wide, centres %s to %s um, step %s um, extent %s to %s um" \
        $net [llength $centres] [join [lmap width [lsort -unique -integer $widths] {um $width}] ,] \
        [um [lindex $centres 0]] [um [lindex $centres end]] [join [lmap step $steps {um $step}] ,] \
        [um $bottom] [um $top]]
}

# Count flops per scan chain
foreach level {lsu_quad lsu_port brunig_lsu} {
    set chain_file $build/$level/scan_chains.tcl
    if {![file exists $chain_file]} {
        error "integration_figures: no scan chain file $chain_file"
    }
    puts "integration_figures: reading $chain_file"
    set handle [open $chain_file]
    set lengths {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line scan_in scan_out flops
        lappend lengths "$scan_in [llength $flops]"
    }
    close $handle
    if {![llength $lengths]} {
        error "integration_figures: $chain_file lists no chain"
    }
    set flop_counts [lmap entry $lengths {lindex $entry 1}]
    puts [format "%s scan chains: %d, %d to %d flops (%s)" $level [llength $lengths] \
        [tcl::mathfunc::min {*}$flop_counts] [tcl::mathfunc::max {*}$flop_counts] [join $lengths ", "]]
}
puts "integration_figures: done"
