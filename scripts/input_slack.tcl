# Worst setup slack from each input group
# LEVEL=lsu_quad|lsu_port|brunig_lsu FLAT=0|1 BUILD=build sta -no_init -exit scripts/input_slack.tcl

source flow/platform.tcl
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set flat [expr {[info exists ::env(FLAT)] ? $::env(FLAT) : 0}]
set corner ss

# Read the routed level, or the whole hierarchy with FLAT=1
foreach lib [concat [corner_libs $corner] [corner_libs $corner $eco_vt]] { read_liberty $lib }
foreach master $macro_masters { read_liberty [macro_lib $master] }
if {$level eq "brunig_lsu" && !$flat} {
    read_liberty $build/lsu_quad/abstract/lsu_quad_ss.lib
    read_liberty $build/lsu_port/abstract/lsu_port_ss.lib
    read_verilog $build/brunig_lsu/final.v
    link_design brunig_lsu
    read_spef $build/brunig_lsu/final.spef
} elseif {$flat} {
    foreach l {lsu_quad lsu_port brunig_lsu} { read_verilog $build/$l/final.v }
    link_design brunig_lsu
    read_spef $build/brunig_lsu/final.spef
    foreach {path l} {u_quad0 lsu_quad u_quad1 lsu_quad u_quad2 lsu_quad u_quad3 lsu_quad u_port lsu_port} {
        read_spef -path $path $build/$l/final.spef
    }
} else {
    read_verilog $build/$level/final.v
    link_design $level
    read_spef $build/$level/final.spef
}

# Time func at SS as sign-off and flat timing do
set mode func
set ::clock_tree_built 1
source constraints/$level/func.sdc
if {$flat} {
    set_case_analysis 1 [get_pins {u_quad*/u_ring_stop.bist_enable_reg/QN u_port/u_ring_stop.bist_enable_reg/QN}]
    set register_files [get_lib_cells */fakeregfile_*]
    set_timing_derate -early -cell_delay 0.90 $register_files
    set_timing_derate -late -cell_delay 1.10 $register_files
}
set_propagated_clock [all_clocks]

# Report the worst path from each group
proc worst {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "input_slack: no path from $label" }
    set path [lindex $paths 0]
    puts [format "input_slack: %-28s %8.1f ps  %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
if {$level eq "lsu_quad"} {
    foreach group {pe_out_ready* pe_in_valid* pe_in_data* mem_req_credit* mem_rsp_valid* mem_rsp_data* tag_log_stop tag_replay_valid* tag_replay_data* ring_in_* rst_n wake} {
        worst $group -from [get_ports $group]
    }
} elseif {$level eq "lsu_port"} {
    foreach group {l1_req_ready* l1_rsp_valid* l1_rsp_data* quad_req_valid* quad_req_data* ring_in_* rst_n wake} {
        if {[llength [get_ports -quiet $group]]} { worst $group -from [get_ports $group] }
    }
} else {
    foreach group {cfg_in_valid cfg_in_data* cfg_out_ready rst_n pe_out_ready* pe_in_valid* pe_in_data* l1_req_ready* l1_rsp_valid* l1_rsp_data*} {
        worst $group -from [get_ports $group]
    }
    if {$flat} {
        foreach q {0 1 2 3} {
            foreach group {mem_req_credit* mem_rsp_valid* mem_rsp_data* tag_replay_valid* tag_replay_data* tag_log_stop ring_in_*} {
                worst "u_quad$q/$group" -through [get_pins u_quad$q/$group]
            }
        }
    }
}
