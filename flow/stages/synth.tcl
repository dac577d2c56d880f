# Synthesis

yosys -import
set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source flow/platform.tcl
source flow/$level/settings.tcl
file mkdir $out_dir/reports

# Read the design description
set design_json $::env(DESIGN_JSON)
set top [exec python3 flow/design_files.py $design_json top]
set sources [exec python3 flow/design_files.py $design_json files]
set includes [exec python3 flow/design_files.py $design_json inc]
puts "synth: $level, top $top, [llength $sources] files from $design_json"

# Read the cells as black boxes
set ss_libs [corner_libs ss]
foreach lib $ss_libs {
    read_liberty -lib -overwrite $lib
}
foreach master $macro_masters {
    read_liberty -lib -overwrite [macro_lib $master]
}

# Elaborate
# Register files and hardened partitions stay black boxes, so their
# behavioural models and bodies in the file list are never synthesised.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --threads $::env(THREADS)]
foreach dir $includes {
    lappend slang_args -I $dir
}
foreach module [concat $macro_masters $synth_black_boxes] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# Generic synthesis per module
# The stock adder cells (FAx1, HAxp5) are slow at SS, so adders go to the
# Kogge-Stone carry map and ABC.
synth -top $top -noabc -run :check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name registers after their outputs
# Renaming before flattening gives each register its RTL path
# (u_ring_stop.bist_enable_reg), which equivalence and the SDC rely on.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flatten all but the black boxes
flatten
opt -purge
techmap
opt -fast -purge

# Drop parameters from partition instances
# The elaborator hands a black box its module's local parameters, which the
# partitions' own netlists and abstracts do not have.
foreach module $synth_black_boxes {
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# Map flip-flops
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [corner_libs ss [lindex $vt_list 0]] end] {*}$dont_use_args
opt

# Map logic for delay at SS
setundef -zero
set abc_constraints $out_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell [lindex $min_buffer 0]"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $ss_libs {
    lappend liberty_args -liberty $lib
}
abc -exe [file normalize flow/abc.sh] -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
    -constr $abc_constraints -D $synth_clock_period_ps

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# Report
set stat_args {}
foreach lib $ss_libs {
    lappend stat_args -liberty $lib
}
foreach master $macro_masters {
    lappend stat_args -liberty [macro_lib $master]
}
tee -o $out_dir/reports/synth_stat.txt stat -top $top {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
