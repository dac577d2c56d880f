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

# Keep cells off the row just below each quad's halo
# The VSS rail on top of that row lies on the edge of the quads' grid
# halo, where pdngen drops the rails' via stacks, so it reaches the grid
# only in the channels between quads, 108 um apart. Run r18's cells there
# saw 14.6 mV of drop on VSS, 2.09% against 2%. The quads' root gates
# therefore sit one row lower, and the row is blocked.
proc blocked_row_below {inst} {
    global block halo_step row_step
    set box [$inst getBBox]
    set top [expr {[$box yMin] - $halo_step}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_step}] [expr {$top - $row_step}] \
        [expr {[$box xMax] + $halo_step}] $top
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
        blocked_row_below $inst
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
