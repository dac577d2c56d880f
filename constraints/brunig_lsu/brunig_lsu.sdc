# Top level constraints

# Clock
set period [dict get {func 1000 bist 1000 shift 10000 flow 1000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test ports
# Scan is off in the at-speed modes and on in shift. The BIST enable
# registers sit in the partitions, whose timing models are written in the
# flow's mode with those registers free, so bist differs from func only
# inside the partitions.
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

# Quad request tags
# Entry bit 7 of each quad's request tag is held at 0. The quad drives it
# from a constant while BUFFER_DEPTH is 64 (only a chain at depth 128 uses
# it), so the quad's timing model has no arc to it and the port partition's
# input would be left unconstrained. This must go when the depth is 128.
set_case_analysis 0 [get_pins {u_quad0/mem_req_data[7] u_quad1/mem_req_data[7] u_quad2/mem_req_data[7] u_quad3/mem_req_data[7]}]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PE array
set pe_inputs [get_ports {pe_in_valid* pe_in_data* pe_out_ready*}]
set pe_outputs [get_ports {pe_in_ready* pe_out_valid* pe_out_data*}]
set_input_delay {*}$outside -max 400 $pe_inputs
set_input_delay {*}$outside -min 0 $pe_inputs
set_output_delay {*}$outside -max 400 $pe_outputs
set_output_delay {*}$outside -min 0 $pe_outputs

# L1 banks
set l1_inputs [get_ports {l1_req_ready* l1_rsp_*}]
set l1_outputs [get_ports {l1_req_valid* l1_req_data*}]
set_input_delay {*}$outside -max 450 $l1_inputs
set_input_delay {*}$outside -min 0 $l1_inputs
set_output_delay {*}$outside -max 450 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# Configuration packets, reset and test
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready rst_n test_mode}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay {*}$outside -max 550 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 550 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Scan enable
# It changes only in shift, whose 10 ns period leaves its tree most of the
# cycle, and sign-off holds it constant in every mode. The flow's own mode
# times it at 1 ns, where its tree across the die to the five partitions'
# scan enable trees took some 700 ps, and repair chased it to -199 ps
# (scratch run on the r07 views). There it is set a whole cycle ahead.
set scan_enable_delay [expr {$mode eq "flow" ? -1000 : 550}]
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan chains
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
