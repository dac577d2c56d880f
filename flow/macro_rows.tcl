# Macro placement procedures

# Instances of a master, in natural order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Place a facing pair centred on x
# Every pin of these macros is on the left edge, so the first is mirrored
# (MY) and both pin edges face the gap between them.
proc place_facing_pair {first second master_name center_x y gap} {
    global site_width
    lassign [master_size $master_name] width height
    set first_x [expr {$center_x - $gap / 2 - $width}]
    set first_x [expr {round($first_x / $site_width) * $site_width}]
    set second_x [expr {$first_x + $width + $gap}]
    set second_x [expr {round($second_x / $site_width) * $site_width}]
    place_macro -macro_name $first -location [list $first_x $y] -orientation MY
    place_macro -macro_name $second -location [list $second_x $y] -orientation R0
    foreach name [list $first $second] {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
    puts [format "macros: %s MY at %.3f, %s R0 at %.3f, y %.3f" $first $first_x $second $second_x $y]
}

# Keep the placer off a strip beside each macro's pin edge
# The strip is left for the hold buffers that the macros' 50 ps hold needs,
# which come with the clock tree; a soft blockage lets them in later.
proc keep_pin_edges_clear {width} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pins_east [expr {[$inst getOrient] in {MY R180}}]
        set reach [expr {round($width * $units)}]
        if {$pins_east} {
            set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
        } else {
            set region [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
        }
        set blockage [odb::dbBlockage_create $block {*}$region]
        $blockage setSoft
    }
}
