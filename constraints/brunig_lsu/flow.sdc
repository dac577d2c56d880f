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
