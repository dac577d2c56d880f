# Macro placement

source flow/common.tcl
source flow/macro_rows.tcl
open_checkpoint $previous_stage

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set site_width 0.054
source flow/$level/macros.tcl

# Check the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macros: [$inst getName] is not placed"
    }
}

report_stage $stage
save_checkpoint $stage
