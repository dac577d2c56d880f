# Pin placement

source flow/common.tcl
source flow/pin_rows.tcl
suppress_message PPL 70
open_checkpoint $previous_stage

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $units}]
set die_height [expr {double([[$block getDieArea] dy]) / $units}]
source flow/$level/pins.tcl
check_pins_placed

report_stage $stage
save_checkpoint $stage
