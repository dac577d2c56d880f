# Top level, the flow's own mode
# Scan enable and BIST are left free. Repair, the clock tree and the
# partitions' timing models use this mode; sign-off judges func, bist and shift.

set mode flow
source constraints/brunig_lsu/brunig_lsu.sdc

# Top ports
# Flat timing counts an input delay from the hierarchy's mean clock arrival,
# which lies 21 ps after the top's own (run r30), so it read every path from
# a top port into a top register 21.0 ps worse than the top's func mode
# (cfg_out_ready: +18.7 ps here, -2.4 ps flat). Into a partition it read
# them 40 to 44 ps worse, since it also adds OCV on the partition's own
# clock tree, which the partition's timing view leaves out. The flow's
# repair and ECO therefore close the configuration inputs and the reset 40 ps
# early, and the PE and L1 inputs 45 ps early, as the partitions do their
# own. Outputs gain from the later reference. The configuration outputs
# close 10 ps early, because in run r14 sign-off read them 5 ps worse than
# the flow's ECO. A timing view leaves this out.
if {![info exists timing_model] || !$timing_model} {
    set_input_delay {*}$outside -max 590 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready rst_n}]
    set_output_delay {*}$outside -max 560 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
    set_input_delay {*}$outside -max 445 [get_ports {pe_in_valid* pe_in_data* pe_out_ready*}]
    set_input_delay {*}$outside -max 495 [get_ports {l1_req_ready* l1_rsp_*}]
}
