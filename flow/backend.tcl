# Settings of the stages after placement, shared by every level

# Scan chains
# No chain may hold more than 800 flops; each runs as a serpentine of rows.
set max_chain_flops 800
set scan_band_um 5.4

# Clock tree cells
# The first flavour's buffers; the root drives the whole partition.
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set hold_buffer_cell BUFx2_ASAP7_75t_R
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Hold repair
# The margin covers the difference between placement and extracted
# parasitics, and the 4 to 6 ps that flat timing adds inside a block.
# The top carries about 3 hold buffers on each of its 1,300 or so inputs
# to partition pins, a third of its own cells, so the cap is set above that.
set hold_margin_ps 15
set hold_max_buffer_percent 50

# Hold repair with the level's delay cells
# A level's settings may free delay cells for hold repair. They go in first
# and only where setup slack pays for them with a margin, since at SS they
# are about three times as slow as at FF, where a buffer is twice: in the
# port partition one HB4xp67 at an L1 input took 108 ps at SS and broke
# setup by 99 ps when a repair that allows setup violations placed it. The
# repair as the stage asks for it, with buffers only, then mends the rest.
if {![info exists hold_repair_cells]} {
    set hold_repair_cells {}
}
set hold_repair_setup_margin_ps 20
proc repair_hold {args} {
    global hold_repair_cells hold_repair_setup_margin_ps
    set cells {}
    foreach name $hold_repair_cells {
        set found [get_lib_cells -quiet */$name]
        if {![llength $found]} {
            error "flow: no hold repair cell $name"
        }
        lappend cells {*}$found
    }
    if {[llength $cells]} {
        set delay_args [lsearch -all -inline -not -exact $args -allow_setup_violations]
        unset_dont_use $cells
        set failed [catch {repair_timing -hold -setup_margin $hold_repair_setup_margin_ps {*}$delay_args} message options]
        set_dont_use $cells
        if {$failed} {
            return -options $options $message
        }
        puts [format "flow: delay cells for hold, setup %.1f ps, hold %.1f ps" \
            [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    repair_timing -hold {*}$args
}

# Scan enable tree
set scan_tree_leaf_loads 16
set scan_tree_leaf_buffer BUFx4_ASAP7_75t_R
set scan_tree_buffer BUFx8_ASAP7_75t_R
set clock_delay_buffer BUFx4_ASAP7_75t_R

# Liberty releases
# The kit ships the fast corner's SIMPLE library in two releases. Only the
# first, which the platform's own corner lists name, is read.
rename corner_libs corner_libs_every_release
proc corner_libs {corner {flavours ""}} {
    set files {}
    set groups {}
    foreach file [lsort [corner_libs_every_release $corner $flavours]] {
        regsub {_nldm_[0-9]+\.lib(\.gz)?$} [file tail $file] {} group
        if {[dict exists $groups $group]} {
            continue
        }
        dict set groups $group 1
        lappend files $file
    }
    return $files
}

# Hold budget of the inputs from the top, where setup allows
# The level's flow SDC names the inputs and the budget. Buffers here never
# take setup slack, so whatever of the budget is left shows in the reports.
proc repair_hold_budget {} {
    global hold_budget_inputs hold_budget_ps outside hold_margin_ps hold_max_buffer_percent
    if {![info exists hold_budget_inputs]} {
        return
    }
    set_input_delay {*}$outside -min [expr {-$hold_budget_ps}] $hold_budget_inputs
    repair_hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_max_buffer_percent
    puts [format "flow: hold budget of %d ps on %d inputs, hold %.1f ps" $hold_budget_ps \
        [llength $hold_budget_inputs] [sta::worst_slack -min]]
}
