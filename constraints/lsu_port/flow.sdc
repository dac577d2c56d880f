# Port partition, the flow's own mode
# Scan enable and BIST are left free. Repair, the clock tree and the
# partitions' timing models use this mode; sign-off judges func, bist and shift.

set mode flow
source constraints/lsu_port/lsu_port.sdc

# Register files
# Every path into a register file keeps 50 ps of setup slack in func
# (requirements, Timing), so the flow's repair sees 50 ps more uncertainty
# at their clock pins. The timing view leaves it out, since the top times
# only the partition's ports.
if {![info exists timing_model] || !$timing_model} {
    set_clock_uncertainty -setup 80 [get_pins {*u_macro/rclk *u_macro/wclk}]
}

# Inputs from the top's ports
# At the top these paths see 5% OCV on the whole clock trunk and on the
# reference register's tree, with no common path credited, which takes some
# 80 ps more than this level's own analysis does (runs r07 and r08). The
# flow's repair and ECO therefore close them 80 ps early.
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -max 580 [get_ports {l1_req_ready* l1_rsp_*}]
}

# Hold on inputs from the top
# The top's OCV also takes 5% of the unshared trunk from the launch side and
# 5% from the capture side of a hold check, some 10% of the trunk's
# insertion, which the partition's own analysis never sees. The flow's repair
# therefore closes these inputs' hold 30 ps early, so that the buffers sit
# by the partition's own registers rather than in the top's edge strips.
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -min -30 [get_ports {l1_req_ready* l1_rsp_* scan_in* ring_in_* rst_n wake}]
}
