# Top level partitions

source flow/brunig_lsu/arrangement.tcl
set plan [arrangement]

# Quads west to east along the north edge, the port partition below
set quads [instances_of lsu_quad]
set ports [instances_of lsu_port]
if {[llength $quads] != 4 || [llength $ports] != 1} {
    error "macros: expected 4 quads and 1 port partition, found [llength $quads] and [llength $ports]"
}
set names [concat $quads $ports]
foreach name $names key {quad0 quad1 quad2 quad3 port} {
    place_macro -macro_name $name -location [dict get $plan origins $key] -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts "macros: $name at [dict get $plan origins $key]"
}

# Root clock gates next to each partition's clock pin
# Each gate drives only its partition's clock pin, so it goes on the first
# row outside the partition's halo, in the channel, and stays there. A row
# that holds a fixed cell is never cut for the halo, so a gate any closer
# would leave a whole row inside the halo open to the placer.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $units)}]
set row_step [expr {round(0.27 * $units)}]
set halo_step [expr {round($macro_halo * $units)}]
set core_box [$block getCoreArea]

# Cut the row just below each quad's halo
# The VSS rail on top of that row lies on the edge of the quads' grid
# halo, where pdngen drops the rails' via stacks, so it reaches the grid
# only in the channels between quads, 108 um apart. Run r18's cells there
# saw 14.6 mV of drop on VSS, 2.09% against 2%. The row is cut like the
# rows inside the halo, and the quads' root gates sit one row lower.
proc cut_row_below {inst} {
    global block halo_step row_step
    set box [$inst getBBox]
    set cut_min [expr {[$box xMin] - $halo_step}]
    set cut_max [expr {[$box xMax] + $halo_step}]
    set y [expr {[$box yMin] - $halo_step - $row_step}]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x row_y
        set row_box [$row getBBox]
        if {$row_y != $y || [$row_box xMax] <= $cut_min || [$row_box xMin] >= $cut_max} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_min [$row_box xMin]
        set row_max [$row_box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($cut_min - $row_min) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_min $y $orient HORIZONTAL $west_sites $site_width
        }
        set east_start [expr {$row_min + (($cut_max - $row_min + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($row_max - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

foreach name $names {
    set inst [$block findInst $name]
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "macros: the clock of $name does not come from a clock gate"
    }
    set pin [[$inst findITerm clk] getBBox]
    set height [[$gate getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
    set x [expr {[$core_box xMin] + (($x - [$core_box xMin]) / $site_step) * $site_step}]
    if {[$pin yMin] <= [[$inst getBBox] yMin]} {
        set y [expr {[[$inst getBBox] yMin] - $halo_step - $height - $row_step}]
        set y [expr {[$core_box yMin] + (($y - [$core_box yMin]) / $row_step) * $row_step}]
        cut_row_below $inst
    } else {
        set y [expr {[[$inst getBBox] yMax] + $halo_step}]
        set y [expr {[$core_box yMin] + (($y - [$core_box yMin] + $row_step - 1) / $row_step) * $row_step}]
    }
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            $gate setOrient [$row getOrient]
        }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    puts [format "macros: clock gate %s at %.3f %.3f for %s" [$gate getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $name]
}
