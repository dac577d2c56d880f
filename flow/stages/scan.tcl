# Scan flops

source flow/common.tcl
open_checkpoint $previous_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Find the flops
set flops {}
foreach inst [$block getInsts] {
    if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] {SDFH\1} scan_name]} {
        lappend flops [list $inst $scan_name]
    }
}

# Swap each flop for its scan twin
# scan_replace crashes on ASAP7, so the swap is done here on the database.
# Until the chains are stitched after global placement, each flop's SI takes
# its own QN, which needs no tie cell and leaves scan_in unloaded.
foreach entry $flops {
    lassign $entry inst scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    set feedback [dict get $nets QN]
    if {$feedback eq "NULL"} {
        set feedback [dict get $nets D]
    }
    [$flop findITerm SI] connect $feedback
}
global_connect
puts "scan: [llength $flops] flops swapped to SDFH"

# Leave no plain flop behind
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] has no scan twin"
    }
}

report_stage $stage
save_checkpoint $stage
