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
# At the top these paths see 5% OCV on the whole clock path of their
# reference register and of their capturing flop, less the trunk that the
# two share, which this level's own analysis does not see. In run r30 flat
# timing read the PE inputs 35 ps worse than this level's func mode did
# (pe_out_ready into catch_data: +34.9 ps here, -0.3 ps flat), against the
# 15 ps that the flow's repair and ECO then closed them early. They now
# close them 45 ps early for setup, as the port partition does its L1
# inputs. The hold side goes in after the flow's own hold repair, and only
# where setup allows, since hold buffers at an input port delay every path
# from it. An 80 ps setup margin with a 30 ps hold margin in this file broke
# setup by 52 ps at global route (run r10).
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -max 495 [get_ports {pe_in_valid* pe_in_data* pe_out_ready*}]
    set hold_budget_inputs [get_ports {pe_in_valid* pe_in_data* pe_out_ready* scan_in* ring_in_* rst_n wake}]
    set hold_budget_ps 15
}

# Link outputs to the port partition and the tag FIFO
# The output mem_req_data[84] missed by 10.2 ps after extraction in run
# r07, on a path that passed at global route, so the flow's repair closes
# the link outputs 10 ps early.
if {![info exists timing_model] || !$timing_model} {
    set_output_delay {*}$outside -max 830 $link_outputs
}
