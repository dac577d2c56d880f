# Pin placement procedures

# Names of the bits from..to of a port bus, in order; every bit must exist
proc port_bits {bus {from ""} {to ""}} {
    set block [ord::get_db_block]
    if {$from eq ""} {
        if {[$block findBTerm $bus] ne "NULL"} {
            return [list $bus]
        }
        set indices {}
        set prefix "$bus\["
        foreach term [$block getBTerms] {
            set name [$term getName]
            if {[string first $prefix $name] == 0
                    && [regexp {^(\d+)\]$} [string range $name [string length $prefix] end] -> index]} {
                lappend indices $index
            }
        }
        if {![llength $indices]} {
            error "pins: no port $bus"
        }
        set indices [lsort -integer $indices]
        set from [lindex $indices 0]
        set to [lindex $indices end]
    }
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        set name "$bus\[$bit\]"
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: no port $name"
        }
        lappend names $name
    }
    return $names
}

# Track origin and pitch of a layer across its direction
proc track_pattern {layer_name} {
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        return [lrange [$grid getGridPatternX 0] 0 2]
    }
    return [lrange [$grid getGridPatternY 0] 0 2]
}

# Place pins side by side on every step-th track of an edge, in list order
# from the west (north and south edges) or from the south (east and west
# edges), centred on center (um)
proc place_pin_row {edge layer center pins {step 2}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [track_pattern $layer] origin count pitch
    set spacing [expr {$pitch * $step}]
    set span [expr {([llength $pins] - 1) * $spacing}]
    set first [expr {round($center * $units) - $span / 2}]
    set first [expr {$origin + (($first - $origin + $spacing / 2) / $spacing) * $spacing}]
    if {$edge in {north south}} {
        set low [$die xMin]
        set high [$die xMax]
        set fixed [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    } else {
        set low [$die yMin]
        set high [$die yMax]
        set fixed [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]
    }
    if {$first < $low || $first + $span > $high} {
        error [format "pins: %d pins do not fit on the %s edge at %.2f um" [llength $pins] $edge $center]
    }
    set position $first
    foreach pin $pins {
        set along [expr {double($position) / $units}]
        set across [expr {double($fixed) / $units}]
        set location [expr {$edge in {north south} ? [list $along $across] : [list $across $along]}]
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr position $spacing
    }
    return [list [expr {double($first) / $units}] [expr {double($first + $span) / $units}]]
}

# Stop if any port was left for the placer
proc check_pins_placed {} {
    set missing {}
    foreach term [[ord::get_db_block] getBTerms] {
        set placed 0
        foreach pin [$term getBPins] {
            if {[$pin getPlacementStatus] ne "NONE"} {
                set placed 1
            }
        }
        if {!$placed} {
            lappend missing [$term getName]
        }
    }
    if {[llength $missing]} {
        error "pins: [llength $missing] ports have no place: [lrange $missing 0 9]"
    }
    puts "pins: every port is placed"
}
