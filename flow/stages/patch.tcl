# Slew and hold patch on the routed database

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$eco_vt] eq "NULL"} {
    read_lef -library $eco_lef
}
read_libraries {ss ff}
set ::clock_tree_built 1
read_constraints flow
set_dont_use_cells

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/patch.spef
foreach corner {ss ff} {
    read_spef -corner $corner $level_dir/patch.spef
}

# Collect the nets over the slew limit
# Global routing reads long and high-fanout nets lighter than extraction,
# so repair before detailed routing can leave them over the limit (20 pins
# of one 72-load net in the tag FIFO of run r18), and a faster flavour of
# the driver does not bring them back.
tee -variable report -quiet {report_check_types -max_slew -violators}
set nets {}
foreach line [split $report "\n"] {
    if {![string match {*(VIOLATED)*} $line]} {
        continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] 1
}
puts "patch: [dict size $nets] nets over the slew limit"

# Split each net's loads into groups near each other
# Each group of at most patch_group_loads loads gets a buffer at its centre,
# found by halving the group along its longer side.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set edits $level_dir/patch_edits.tcl
set handle [open $edits w]
set buffers 0
# The loads are named as the timer names them: the database keeps the
# escapes of a bracketed register name (followers\[6\]_reg), which the
# timer's get_pins then did not find in run r25.
foreach net_name [dict keys $nets] {
    set loads {}
    set driver {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {[get_property $pin direction] ne "input"} {
            lassign [$db_pin getAvgXY] found dx dy
            if {$found} {
                set driver [list [expr {double($dx) / $units}] [expr {double($dy) / $units}]]
            }
            continue
        }
        lassign [[$db_pin getInst] getLocation] x y
        lappend loads [list [get_full_name $pin] [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    set groups [split_loads $loads $patch_group_loads]
    foreach group $groups {
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        # A net with one group of loads is over the limit for its wire, not
        # its loads, so the buffer halves the wire: at the loads it took
        # the slew onto its own input (0.412 ns in run r26's first patch).
        if {[llength $groups] == 1 && [llength $driver]} {
            set x [expr {($x + [lindex $driver 0]) / 2}]
            set y [expr {($y + [lindex $driver 1]) / 2}]
        }
        incr buffers
        puts $handle [list patch_buffer $net_name [lmap load $group {lindex $load 0}] $x $y patch_buffer_$buffers patch_net_$buffers]
    }
    puts "patch: $net_name, [llength $loads] loads in [llength $groups] groups"
}

# Delay the register inputs within the hold margin
# The ECO's flavour swaps cannot mend a path with no swapped cell on it (an
# input of the port partition missed hold by 0.6 ps at FF in run r16). Each
# such input gets a delay buffer beside its register where its setup slack
# can pay for one.
# Path ends are freed once a property query updates timing, so the
# endpoints' names are taken first.
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $patch_hold_margin_ps] {
    lappend endpoints [get_full_name [lindex [[$path_end path] pins] 0]]
}
set hold_buffers 0
foreach pin_name $endpoints {
    if {[get_ports -quiet $pin_name] ne ""} {
        puts "patch: $pin_name is a port, left to the level above"
        continue
    }
    set pin [get_pins $pin_name]
    set inst [get_cells -of_objects $pin]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup < $patch_hold_setup_ps} {
        puts [format "patch: %s hold %.1f ps left, setup %.1f ps" $pin_name $hold $setup]
        continue
    }
    # The buffer goes at the pin, which for a partition's pin is on its edge;
    # an instance's location would be the partition's corner.
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    }
    incr buffers
    incr hold_buffers
    puts $handle [list patch_buffer [get_full_name [get_nets -of_objects $pin]] [list $pin_name] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] patch_buffer_$buffers patch_net_$buffers $patch_hold_cell]
    puts [format "patch: %s hold %.1f ps, setup %.1f ps, delay buffer" $pin_name $hold $setup]
}
puts "patch: $hold_buffers delay buffers for hold"
close $handle

# Apply the edits to the routed database in a session of its own
# Extraction drops the router's patches from the database in memory.
exec openroad -exit -no_init -threads $::env(THREADS) flow/stages/patch_apply.tcl >@ stdout 2>@ stderr
