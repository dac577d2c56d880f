# Top level pins

# Place a port straight over or under the partition pin that it feeds
# A port whose track is taken moves to the next free one, so a port that
# reaches two partitions still gets a track of its own.
set used_tracks {}
proc place_over_partition {port layer} {
    global used_tracks
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ni {lsu_quad lsu_port}} {
            continue
        }
        set box [$iterm getBBox]
        lassign [track_pattern $layer] origin count pitch
        set track [expr {(([$box xMin] + [$box xMax]) / 2 - $origin) / $pitch}]
        while {[dict exists $used_tracks $layer,$track]} {
            incr track
        }
        dict set used_tracks $layer,$track 1
        set x [expr {double($origin + $track * $pitch) / $units}]
        set edge [expr {[$box yMin] > [$die yMax] / 2 ? [$die yMax] : [$die yMin]}]
        place_pin -pin_name $port -layer $layer -location [list $x [expr {double($edge) / $units}]] -force_to_die_boundary
        return 1
    }
    return 0
}

# PE ports over the quads, L1 ports under the port partition
# Each partition's scan chains come and go on the die edge next to it.
set lined_up {}
foreach bus {pe_in_valid pe_in_ready pe_in_data pe_out_valid pe_out_ready pe_out_data
             l1_req_valid l1_req_ready l1_req_data l1_rsp_valid l1_rsp_data} {
    lappend lined_up {*}[port_bits $bus]
}
lappend lined_up {*}[port_bits scan_in 0 39] {*}[port_bits scan_out 0 39]
set stray {}
foreach port $lined_up {
    if {![place_over_partition $port $pin_layer_vertical]} {
        lappend stray $port
    }
}
if {[llength $stray]} {
    error "pins: [llength $stray] ports reach no partition pin: [lrange $stray 0 9]"
}

# Configuration, clock, reset, test and the top's own chains on the west edge
set west [concat [port_bits cfg_in_valid] [port_bits cfg_in_ready] [port_bits cfg_in_data] \
    [port_bits cfg_out_valid] [port_bits cfg_out_ready] [port_bits cfg_out_data] \
    [port_bits rst_n] [port_bits test_mode] [port_bits scan_en] \
    [port_bits scan_in 40 43] [port_bits scan_out 40 43]]
# Keep them below the quad row, where the top's own logic sits, since the
# strip between the die edge and quad 0 has no room for their wires.
set block [ord::get_db_block]
set die [$block getDieArea]
set quad_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsu_quad"} {
        set quad_bottom [expr {min($quad_bottom, [[$inst getBBox] yMin])}]
    }
}
set west_centre [expr {([$die yMin] + $quad_bottom) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin_row west $pin_layer_horizontal $west_centre $west $pin_step_tracks

# Clock on the south edge at the die's centre line
# From there the trunk crosses the port partition on M7 to the channel
# above it, which holds every partition's root gate within 170 um. From
# the west edge the trunk took some 470 ps at SS to the far quad (run r09).
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin_row south $pin_layer_vertical $centre [port_bits clk] $pin_step_tracks
