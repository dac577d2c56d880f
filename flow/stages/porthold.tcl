# Hold margin at the top's input ports

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$eco_vt] eq "NULL"} {
    read_lef -library $eco_lef
}
read_libraries {ss ff}
set ::clock_tree_built 1

# Time func as sign-off does
# The flow's mode closes these inputs 40 to 45 ps early for setup, which a
# delay cell may spend.
read_constraints func
set_dont_use_cells

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/porthold.spef
foreach corner {ss ff} {
    read_spef -corner $corner $level_dir/porthold.spef
}

# Delay each input port within the margin
# Flat timing counts an input delay from the hierarchy's mean arrival, which
# at FF lies about 6 ps before the top's own, so it reads hold from every
# top port that much worse than the top's sign-off. A port within
# port_hold_margin_ps gets a delay cell between its pin and its loads where
# the port's setup slack pays for one.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set work_dir $level_dir/porthold
file mkdir $work_dir/reports
set handle [open $work_dir/patch_edits.tcl w]
set cells 0
set ports [lsort [lmap object [all_inputs] {get_full_name $object}]]
foreach port $ports {
    if {$port eq "clk"} {
        continue
    }
    # A later search frees the path ends of the one before, so each slack
    # is read at once.
    set paths [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1]
    if {![llength $paths]} {
        continue
    }
    set hold [sta::time_sta_ui [[lindex $paths 0] slack]]
    set paths [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1]
    if {![llength $paths]} {
        continue
    }
    set setup [sta::time_sta_ui [[lindex $paths 0] slack]]
    if {$hold >= $port_hold_margin_ps} {
        continue
    }
    if {$setup < $port_hold_setup_ps} {
        puts [format "porthold: %s hold %.1f ps left, setup %.1f ps" $port $hold $setup]
        continue
    }
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    incr cells
    puts $handle [list patch_buffer [$net getName] $loads [expr {double($x) / $units}] [expr {double($y) / $units}] \
        patch_buffer_port_$cells patch_net_port_$cells $port_hold_cell]
    puts [format "porthold: %s hold %.1f ps, setup %.1f ps, delay cell" $port $hold $setup]
}
close $handle
puts "porthold: $cells delay cells"

# Apply the edits with the patch stage's own script
# It reads the edits and the database from a folder of this stage's own and
# routes the changed nets again, in a session of its own, since extraction
# drops the router's patches from the database in memory.
file delete -force $work_dir/$previous_stage.odb
file link -symbolic $work_dir/$previous_stage.odb [file normalize $level_dir/$previous_stage.odb]
exec env LEVEL_DIR=$work_dir openroad -exit -no_init -threads $::env(THREADS) flow/stages/patch_apply.tcl >@ stdout 2>@ stderr
file rename -force $work_dir/$stage.odb $level_dir/$stage.odb
puts "flow: wrote $level_dir/$stage.odb"
