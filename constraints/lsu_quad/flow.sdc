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

# Inputs from the top's ports
# At the top these paths see 5% OCV on the whole clock trunk and on the
# reference register's tree, with no common path credited, which takes some
# 80 ps more than this level's own analysis does (runs r07 and r08). The
# flow's repair and ECO therefore close them 80 ps early.
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -max 530 [get_ports {pe_in_valid* pe_in_data* pe_out_ready*}]
}

# Hold on inputs from the top
# The top's OCV also takes 5% of the unshared trunk from the launch side and
# 5% from the capture side of a hold check, some 10% of the trunk's
# insertion, which the partition's own analysis never sees. The flow's repair
# therefore closes these inputs' hold 30 ps early, so that the buffers sit
# by the partition's own registers rather than in the top's edge strips.
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -min -30 [get_ports {pe_in_valid* pe_in_data* pe_out_ready* scan_in* ring_in_* rst_n wake}]
}

# Links to the port partition and the tag FIFO
# After extraction and the ECO of run r07 the output mem_req_data[84] missed
# by 10.2 ps and tag_replay_valid[1] by 2.1 ps, both paths that passed at
# global route. The flow's repair closes the links 20 ps early.
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -max 570 $link_inputs
    set_output_delay {*}$outside -max 840 $link_outputs
}
