# Slew and hold patch, the buffers placed and routed on the routed database

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$eco_vt] eq "NULL"} {
    read_lef -library $eco_lef
}
read_libraries {ss}
set ::clock_tree_built 1
read_constraints flow
set_parasitics
set_dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Insert the buffers
proc patch_buffer {net_name loads x y buffer_name new_net_name {cell ""}} {
    global patch_buffer_cell
    if {$cell eq ""} {
        set cell $patch_buffer_cell
    }
    # A load that an earlier edit moved is found on its new net.
    set pins [get_pins -quiet $loads]
    if {[llength $pins] != [llength $loads]} {
        error "patch: found [llength $pins] of the [llength $loads] loads $loads"
    }
    set net [get_nets -of_objects [lindex $pins 0]]
    insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name $buffer_name -net_name $new_net_name
}

set edits [open $level_dir/patch_edits.tcl]
set lines [split [read $edits] "\n"]
close $edits
set count [llength [lsearch -all -not $lines {}]]
if {$count} {
    global_route -start_incremental
    foreach line $lines {
        if {$line ne ""} {
            eval $line
        }
    }
    puts "patch: $count buffers inserted"

    # Legalise the new buffers only
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match patch_buffer_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Route the changed nets again
    # insert_buffer appends a number to the net name given, so the nets are
    # found from the buffers' own pins.
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match patch_buffer_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    dict set nets [[$iterm getNet] getName] [$iterm getNet]
                }
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "patch: [dict size $nets] nets to route again"
    global_route -end_incremental
    set_thread_count $::env(THREADS)
    set drc_report $level_dir/reports/patch_drc.rpt
    # A flavour that the ECO swapped in can leave a pin of an untouched net
    # without an access point among the routed wires (DRT-1231 on a scan
    # enable pin of the tag FIFO in run r25). That net's wires go too, and
    # the router runs again, at most four times.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable route_log [list detailed_route -output_drc $drc_report -droute_end_iter $droute_end_iterations -verbose 1]} message]} {
            break
        }
        set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$message ne "DRT-1231" || ![llength $blocked] || $attempt >= 4} {
            error "patch: detailed routing failed: $message"
        }
        foreach {line name} $blocked {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "patch: no instance for the pin $name"
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "patch: $name had no access point, net [$net getName] to route again"
        }
    }
    set violations 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    puts "patch: $violations violations after detailed routing"
} else {
    puts "patch: no net over the slew limit and no hold miss"
}

report_stage $stage
save_checkpoint $stage
