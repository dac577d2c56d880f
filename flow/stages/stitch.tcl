# Scan chains, stitched by location

source flow/common.tcl
source flow/backend.tcl
open_checkpoint $previous_stage
read_libraries

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]

# This level's chains
# The RTL carries each chain of this level as a wire from scan_in[i] to
# scan_out[i], which synthesis and repair have turned into a buffer chain;
# a chain that runs through a partition has none.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set out_net [$bterm getNet]
    set buffers {}
    set net $out_net
    while {[set driver [net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffers [linsert $buffers 0 $driver]
        set net [[$driver findITerm A] getNet]
        if {[$net getName] eq "scan_in\[$index\]"} {
            break
        }
    }
    if {![llength $buffers] || [$net getName] ne "scan_in\[$index\]"} {
        continue
    }
    set pin_x [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]
    lappend chains [list $index $buffers $out_net $pin_x]
}
set chain_count [llength $chains]
if {$chain_count == 0} {
    error "stitch: no scan_in to scan_out buffer found"
}
set chains [lsort -integer -index 3 $chains]

# The flops of this level
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$longest > $max_chain_flops} {
    error "stitch: $flop_count flops in $chain_count chains make chains of $longest, over $max_chain_flops"
}

# Split into stripes of equal count from west to east, one a chain, then
# run each stripe as a serpentine of rows from south to north.
set band [expr {int($scan_band_um * $units)}]
set flops [lsort -integer -index 1 $flops]
set report_lines {}
set chain_file [open $level_dir/scan_chains.tcl w]
puts $chain_file "# Scan chains of $level, written by flow/stages/stitch.tcl"
puts $chain_file "# Each entry: scan_in port, scan_out port, flops from scan_in to scan_out."
puts $chain_file "# Every flop is an SDFH, whose QN feeds the next SI, so each stage inverts."
for {set c 0} {$c < $chain_count} {incr c} {
    lassign [lindex $chains $c] index buffers out_net pin_x
    set buffer [lindex $buffers 0]
    set first [expr {$c * $flop_count / $chain_count}]
    set last [expr {($c + 1) * $flop_count / $chain_count - 1}]
    set stripe {}
    foreach entry [lrange $flops $first $last] {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend stripe [list $inst $row $key]
    }
    set stripe [lsort -integer -index 1 [lsort -integer -index 2 $stripe]]

    # scan_in's buffer now feeds the first flop
    set head [odb::dbNet_create $block "scan_chain_head_$index"]
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $head
    set previous $head
    set names {}
    foreach entry $stripe {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_[$inst getName]_QN"]
            $qn connect $previous
        }
        lappend names [$inst getName]
    }

    # Drive scan_out from the last flop
    # A single buffer stays at scan_in and a new one drives scan_out; with
    # several, the rest of the chain moves to the last flop.
    set last_inst [lindex $stripe end 0]
    if {[llength $buffers] == 1} {
        set out_buffer [odb::dbInst_create $block [$db findMaster [lindex $min_buffer 0]] "scan_out_buffer_$index"]
        $out_buffer setLocation {*}[$last_inst getLocation]
        $out_buffer setPlacementStatus PLACED
        [$out_buffer findITerm [lindex $min_buffer 1]] connect $previous
        [$out_buffer findITerm [lindex $min_buffer 2]] connect $out_net
    } else {
        set next [[lindex $buffers 1] findITerm A]
        set middle [$next getNet]
        $next disconnect
        $next connect $previous
        if {[llength [$middle getITerms]] == 0 && [llength [$middle getBTerms]] == 0} {
            odb::dbNet_destroy $middle
        }
    }

    puts $chain_file [list scan_in\[$index\] scan_out\[$index\] $names]
    lappend report_lines "chain $index flops [llength $names]"
}
close $chain_file

# Build the scan enable tree
# The resizer buffers a net this wide as a chain of some 25 buffers, so
# the tree is built here by splitting the loads into quadrants, with a
# leaf buffer for every few flops.
proc centroid {loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}
proc split_half {loads index} {
    set sorted [lsort -integer -index $index $loads]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}
proc build_tree {loads} {
    global block db scan_tree_leaf_loads scan_tree_leaf_buffer scan_tree_buffer scan_tree_count
    if {[llength $loads] <= $scan_tree_leaf_loads} {
        set master $scan_tree_leaf_buffer
        set children $loads
    } else {
        set children {}
        foreach half [split_half $loads 1] {
            foreach quarter [split_half $half 2] {
                if {[llength $quarter]} {
                    lappend children [build_tree $quarter]
                }
            }
        }
        set master $scan_tree_buffer
    }
    set name "scan_enable_buffer_[incr scan_tree_count]"
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign [centroid $children] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach child $children {
        set iterm [lindex $child 0]
        $iterm disconnect
        $iterm connect $net
    }
    return [list [$buffer findITerm A] $x $y]
}
set scan_tree_count 0
set loads {}
foreach iterm [$scan_enable getITerms] {
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set root [build_tree $loads]
[lindex $root 0] connect $scan_enable
puts "stitch: scan_en drives [llength $loads] loads through $scan_tree_count buffers"
global_connect

# Legalise the new buffers
detailed_placement
check_placement -verbose

set report [open $level_dir/reports/scan_chains.txt w]
puts $report "chains $chain_count"
puts $report "flops $flop_count"
puts $report "longest $longest"
puts $report [join $report_lines \n]
close $report
puts "stitch: $flop_count flops in $chain_count chains, longest $longest"

report_stage $stage
save_checkpoint $stage
