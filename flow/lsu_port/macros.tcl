# Port partition macros

# Staging buffers above their bank's L1 pins
# Bank b takes the b-th pair of the sorted instances. A bank's pair is
# centred on its pins, which keeps every macro off the vertical centre line
# that the quads' buses cross.
set buffers [instances_of fakeregfile_32x46]
if {[llength $buffers] != 8} {
    error "macros: expected 8 staging buffers, found [llength $buffers]"
}
set staging_y [expr {$core_y + $staging_clearance}]
for {set bank 0} {$bank < 4} {incr bank} {
    set center [expr {$core_x + $core_width * (2 * $bank + 1) / 8.0}]
    place_facing_pair [lindex $buffers [expr {2 * $bank}]] [lindex $buffers [expr {2 * $bank + 1}]] \
        fakeregfile_32x46 $center $staging_y $pair_gap
}

# Check the centre line
set middle [expr {$core_x + $core_width / 2}]
foreach name $buffers {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    if {[$box xMin] <= $middle * $units && [$box xMax] >= $middle * $units} {
        error "macros: $name crosses the vertical centre line"
    }
}

keep_pin_edges_clear $pin_edge_keepout
