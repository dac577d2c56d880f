# Quad partition constraints

# Clock
set period [dict get {func 1000 bist 1000 shift 10000 flow 1000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test ports
# Scan is off in the at-speed modes and on in shift.
# The flow's own mode leaves scan_en free, so that one repair closes both
# the at-speed paths and the shift paths, and the partitions' timing
# models carry the scan arcs. It holds test_mode low as func does, since
# test_mode reaches outputs through gates that no mode times at speed.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set scan_state [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $scan_state [get_ports {test_mode scan_en}]
}

# BIST enable register of the ring stop
# The register drives its QN pin, so QN high holds BIST off in func. The
# other modes leave it free. In bist it switches every collar's selects in
# the cycle before the first March write, so that path is timed at speed.
if {$mode eq "func"} {
    set_case_analysis 1 [get_pins {u_ring_stop.bist_enable_reg/QN}]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Register files
# The macros have only a typical view, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads
# The driver is left out when the block's timing model is written, because
# write_timing_model would count it into every arc.
if {![info exists timing_model] || !$timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PE array
# The top's 400 ps budget plus about 50 ps of top wiring.
set pe_inputs [get_ports {pe_in_valid* pe_in_data* pe_out_ready*}]
set pe_outputs [get_ports {pe_in_ready* pe_out_valid* pe_out_data*}]
set_input_delay {*}$outside -max 450 $pe_inputs
set_input_delay {*}$outside -min 0 $pe_inputs
set_output_delay {*}$outside -max 450 $pe_outputs
set_output_delay {*}$outside -min 0 $pe_outputs

# Port partition and tag FIFO
# Partition ports are driven straight from registers, so a sender needs at
# most 180 ps with its uncertainty and the top wire 250 ps. The receiver keeps
# 450 ps with its uncertainty, and 120 ps remain for skew and OCV.
set link_inputs [get_ports {mem_req_credit* mem_rsp_* tag_log_stop tag_replay_valid* tag_replay_data*}]
set link_outputs [get_ports {mem_req_valid mem_req_data* tag_log_valid tag_log_data* tag_replay_credit*}]
set_input_delay {*}$outside -max 550 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 820 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$outside -max 550 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 820 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Clock root, reset, sleep handshake and quad index
set control_inputs [get_ports {rst_n wake quad_id* test_mode scan_en}]
set control_outputs [get_ports {idle asleep}]
set_input_delay {*}$outside -max 550 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 820 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan chains
# The top's 300 ps budget plus about 50 ps of top wiring.
set_input_delay {*}$outside -max 350 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
