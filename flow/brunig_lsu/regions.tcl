# Top level regions

# Hold the cells whose names match a unit's patterns inside a box, in um
proc hold_in_region {name box patterns} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $units)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "regions: no cell matches $patterns"
    }
    puts [format "regions: %d cells of %s held in %.2f %.2f %.2f %.2f" $count $name {*}$box]
}

# Measure the partitions
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set quad_bottom [expr {[$core yMax]}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "lsu_quad"} {
        set quad_bottom [expr {min($quad_bottom, [$box yMin])}]
    } elseif {$master eq "lsu_port"} {
        set port_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign [lmap value $port_box {expr {double($value) / $units}}] port_west port_south port_east port_north
set quad_bottom [expr {double($quad_bottom) / $units}]
set core_west [expr {double([$core xMin]) / $units}]
set core_south [expr {double([$core yMin]) / $units}]

# Tag FIFO against the port partition's east edge, below the channel
# Its log and replay ports meet all four quads on their south edges. The
# channel above the port partition is nearer the middle of the quad row but
# only 7.6 um high, and a FIFO drawn out along it missed setup by 131 ps in
# its own 64-entry read (scratch run on the r07 views). A square beside the
# channel keeps the read short, and every quad's port is a register on
# both sides.
hold_in_region tag_fifo [list [expr {$port_east + $macro_halo}] [expr {$quad_bottom - $macro_halo - 48.0}] \
    [expr {$port_east + $macro_halo + 48.0}] [expr {$quad_bottom - $macro_halo}]] {{^u_tag_fifo\.}}

# Configuration decoder and BIST controller at the configuration pins
# The pins sit on the west edge below the quad row, and the ring leaves
# the decoder for quad 0's west edge.
hold_in_region configuration [list $core_west $core_south [expr {$core_west + 45.0}] \
    [expr {$quad_bottom - $macro_halo}]] {{^u_cfg_decoder\.} {^u_bist_controller\.}}

# Drop the regions once placed globally
# The legaliser treats every region as a fence, and the cells that global
# placement left in the channel outside the groups could not move the
# 45 um out of it (DPL-0036). The units keep their places from here on.
proc release_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# Clock root slices at their partitions' root gates
# Each slice's wake and idle registers sample its partition's PE valids and
# drive its gate's enable. Left to the placer, quad 0's slice went to the
# east third, where its PE valid input missed setup by 95 ps (run r14).
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_root\.gen_partition\\?\[(\d)\\?\]\.u_gate} [$inst getName] -> slice]} {
        lassign [$inst getLocation] x y
        set x [expr {double($x) / $units}]
        set y [expr {double($y) / $units}]
        if {$y < $port_north + 2.0} {
            set box [list [expr {$x - 12.0}] $y [expr {$x + 12.0}] [expr {$y + 7.0}]]
        } else {
            set box [list [expr {$x - 12.0}] [expr {$y - 8.0}] [expr {$x + 12.0}] [expr {$y + 0.27}]]
        }
        hold_in_region clock_root_$slice $box \
            [list "^u_clock_root\\.(awake|idle_count|wake)\\\\?\\\[$slice\\\\?\\\]"]
    }
}
