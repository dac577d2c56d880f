# Timing ECO, the swaps applied to the routed database

source flow/common.tcl
open_checkpoint $previous_stage
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$eco_vt] eq "NULL"} {
    read_lef -library $eco_lef
}

# Swap each cell to the master that the ECO chose
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
proc swap_cell {name master} {
    global block db count
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
        error "eco: cannot swap $name to $master"
    }
    incr count
}
source $level_dir/eco_swaps.tcl
puts "eco: applied $count swaps to $previous_stage"

report_stage $stage
save_checkpoint $stage
