# Top level arrangement

source flow/macro_rows.tcl

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Least common multiple of two steps in um, on the 1 nm grid
proc lcm_step {first second} {
    set a [expr {round($first * 1000)}]
    set b [expr {round($second * 1000)}]
    set x $a
    set y $b
    while {$y} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b / 1000.0}]
}

# Partition origins and die size
# The port channel is widened from its minimum until the quad row sits a
# whole number of strap pitches above the port partition, so the M6 straps
# of all five partitions fall under one M8 grid.
proc arrangement {} {
    global edge_strip quad_channel port_channel placement_step row_height strap_pitch max_channel m4_pitch
    lassign [master_size lsu_quad] quad_width quad_height
    lassign [master_size lsu_port] port_width port_height
    set strip_x [snap_up $edge_strip $placement_step]
    set channel_x [snap_up $quad_channel $placement_step]

    # Put the partitions' side pins on the top's M4 tracks
    # The partitions' east and west pins lie on their own M4 tracks, which
    # meet the top's only where a partition's origin is a whole number of
    # M4 pitches up. Off by half a pitch (runs r08 and r09), every side pin
    # sat between two tracks and the router left 10,000 violations there.
    # The port partition's origin therefore steps by both the row height and
    # the M4 pitch, and the quad row by both the strap pitch and the M4 pitch.
    set strip_y [snap_up $edge_strip [lcm_step $row_height $m4_pitch]]
    set channel_y [expr {[snap_up [expr {$port_height + $port_channel}] [lcm_step $strap_pitch $m4_pitch]] - $port_height}]
    if {$channel_y > 10.0 + 1e-6} {
        error [format "arrangement: the port channel would be %.2f um, over the 10 um limit" $channel_y]
    }
    set die_width [expr {2 * $strip_x + 4 * $quad_width + 3 * $channel_x}]
    set quad_y [expr {$strip_y + $port_height + $channel_y}]
    set die_height [expr {$quad_y + $quad_height + $strip_y}]
    set origins {}
    for {set quad 0} {$quad < 4} {incr quad} {
        dict set origins quad$quad [list [expr {$strip_x + $quad * ($quad_width + $channel_x)}] $quad_y]
    }
    set port_x [expr {round(($die_width - $port_width) / 2 / $placement_step) * $placement_step}]
    dict set origins port [list $port_x $strip_y]
    return [dict create die [list $die_width $die_height] origins $origins \
        channels [list $channel_x $channel_y]]
}
