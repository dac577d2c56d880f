# Placement

source flow/common.tcl
open_checkpoint $previous_stage
read_libraries
# The flow's own mode, as in the stages after it
# In func the BIST paths are held off, so their fan-out from the ring stop
# to every macro's write data was placed and buffered with no timing, and
# repair after the clock tree found it 100 ps late in the port partition.
read_constraints flow
# Scan enable has no tree until the chains are stitched after placement,
# so it is held here; left free, its unbuffered net of every flop led
# placement and repair (-98.6 ps and -89.7 ns in the port partition).
set_case_analysis 0 [get_ports scan_en]
set_parasitics
set_dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# Check the constraints
# Every endpoint must be timed before the placer is trusted with it.
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
if {[regexp {[^\s]} $unconstrained]} {
    puts $unconstrained
    error "place: check_setup is not clean"
}

# Hold the link output registers at their ports
# These ports leave the sender only its share of the cycle, clock to pin,
# so each register that drives one through inverters or buffers is fixed
# next to its pin while the rest is placed around it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set pinned {}
foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $pinned_outputs {
        if {[string match $pattern [$bterm getName]]} {
            set matched 1
        }
    }
    if {!$matched || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set chain {}
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend chain $inst
        if {[string match SDFH* $master]} {
            break
        }
        if {![regexp {^(BUF|INV)} $master]} {
            set chain {}
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {![llength $chain] || ![string match SDFH* [[[lindex $chain end] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, ([$box yMin] + [$box yMax]) / 2))}]
    foreach inst $chain {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend pinned $inst
    }
}
puts "place: [llength $pinned] cells of link outputs held at their ports"

# Level's own placement regions
if {[file exists flow/$level/regions.tcl]} {
    source flow/$level/regions.tcl
}

# Place globally
global_placement -timing_driven -density $place_density
if {[info procs release_regions] ne ""} {
    release_regions
}
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup at SS
# Only LVT and RVT are loaded here, so repair swaps towards LVT and sizes up.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS in the flow's mode
estimate_parasitics -placement
set report $level_dir/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_worst_slack -max >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

report_stage $stage
save_checkpoint $stage
