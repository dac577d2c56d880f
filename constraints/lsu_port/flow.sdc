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
# At the top these paths see 5% OCV on the whole clock path of their
# reference register and of their capturing flop, less the trunk that the
# two share. The reference register is a quad's flop at the hierarchy's
# mean arrival, which shares only the trunk to the centre buffer with this
# partition's flops, so some 490 and 420 ps of clock are not shared. In
# run r22 flat timing read the two worst L1 input paths 36 ps worse than
# this level's func mode does (l1_rsp_valid[1]: +28.5 ps here, -7.3 ps
# flat; l1_req_ready[3]: +34.5 ps here, -1.9 ps flat), against the 15 ps
# that the flow's repair and ECO then closed these inputs early. They now
# close them 45 ps early for setup. The hold side goes in after the flow's
# own hold repair, and only where setup allows, since hold buffers at an
# input port delay every path from it. An 80 ps setup margin with a 30 ps
# hold margin in this file broke setup by 88 ps at global route (run r10).
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -max 545 [get_ports {l1_req_ready* l1_rsp_*}]
    set hold_budget_inputs [get_ports {l1_req_ready* l1_rsp_* scan_in* ring_in_* rst_n wake}]
    set hold_budget_ps 15
}
