# Quad partition, the flow's own mode
# Scan enable and BIST are left free. Repair, the clock tree and the
# partitions' timing models use this mode; sign-off judges func, bist and shift.

set mode flow
source constraints/lsu_quad/lsu_quad.sdc

# Register files
# Every path into a register file keeps 50 ps of setup slack in func
# (requirements, Timing), so the flow's repair sees 50 ps more uncertainty
# at their clock pins. The timing view leaves it out, since the top times
# only the partition's ports.
if {![info exists timing_model] || !$timing_model} {
    set_clock_uncertainty -setup 80 [get_pins {*u_macro/rclk *u_macro/wclk}]
}
