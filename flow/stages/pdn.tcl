# Power grid

source flow/common.tcl
source flow/macro_rows.tcl
open_checkpoint $previous_stage

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $level_dir/reports/${net}_grid.rpt
    puts "pdn: $net connected"
}

report_stage $stage
save_checkpoint $stage
