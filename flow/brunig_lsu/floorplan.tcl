# Top level die

source flow/brunig_lsu/arrangement.tcl
set plan [arrangement]
set die_size [lmap value [dict get $plan die] {format %.3f $value}]
lassign [dict get $plan channels] channel_x channel_y
puts [format "floorplan: channels %.3f um between quads, %.3f um above the port partition" $channel_x $channel_y]
