# Quad partition macros

# Element buffers in a band across the middle
# Elements 0 and 1 form the west pair under their PE pins, 2 and 3 the east
# pair. The pick logic of each pair sits between its two pin edges.
set buffers [instances_of fakeregfile_64x64]
if {[llength $buffers] != 4} {
    error "macros: expected 4 element buffers, found [llength $buffers]"
}
lassign [master_size fakeregfile_64x64] buffer_width buffer_height
set band_y [expr {$core_y + round(($core_height - $buffer_height) / 2 / 2.16) * 2.16}]
for {set pair 0} {$pair < 2} {incr pair} {
    set center [expr {$core_x + $core_width * (2 * $pair + 1) / 4.0}]
    place_facing_pair [lindex $buffers [expr {2 * $pair}]] [lindex $buffers [expr {2 * $pair + 1}]] \
        fakeregfile_64x64 $center $band_y $pair_gap
}

keep_pin_edges_clear $pin_edge_keepout
