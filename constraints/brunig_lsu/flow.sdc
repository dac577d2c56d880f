# Top level, the flow's own mode
# Scan enable and BIST are left free. Repair, the clock tree and the
# partitions' timing models use this mode; sign-off judges func, bist and shift.

set mode flow
source constraints/brunig_lsu/brunig_lsu.sdc

# Configuration ports
# In run r14 the ECO closed cfg_out_ready into the cfg_out_data registers
# at +0.3 ps in this mode, and sign-off read the same paths at -4.9 ps. The
# flow's repair and ECO therefore close the top's own configuration ports
# 10 ps early. A timing view leaves this out.
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -max 560 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
    set_output_delay {*}$outside -max 560 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
}

# Data inputs to the partitions
# The partitions budget 50 ps of the top's wiring on their PE and L1
# inputs. In run r22 flat timing met pe_in_valid[6] into quad 1 by 1.2 ps,
# where the top's BUFx2 port buffer took 56 ps into a 10.7 fF wire and
# left an 89 ps slew at the quad's pin, and the quad's own analysis of the
# same path read +71.8 ps. The flow's repair and ECO therefore close the
# top's PE and L1 inputs 20 ps early, so that they size the top's port
# buffers and wires for the OCV that flat timing adds. A timing view leaves
# this out.
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -max 420 [get_ports {pe_in_valid* pe_in_data* pe_out_ready*}]
    set_input_delay {*}$outside -max 470 [get_ports {l1_req_ready* l1_rsp_*}]
}
