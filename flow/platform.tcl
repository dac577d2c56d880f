# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Vt flavours
# The first flavour gives the flops, ties and clock buffers. SLVT is kept
# for the timing ECO on the routed database, which may swap a critical cell
# to it, so every timing session reads it and the other stages don't use it.
set vt_list {R L}
set eco_vt SL
set eco_lef $lef_dir/asap7sc7p5t_28_${eco_vt}_1x_220121a.lef
set cell_lefs {}
foreach vt $vt_list {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty per corner
set corner_tags {ss SS tt TT ff FF}
proc corner_libs {corner {flavours ""}} {
    global lib_dir vt_list corner_tags
    if {$flavours eq ""} {
        set flavours $vt_list
    }
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $flavours {
        set name [dict get {R RVT L LVT SL SLVT} $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_2*.lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    return $files
}

# Register files
# Only a typical view exists, so every corner reads the same file.
set macro_masters {fakeregfile_64x64 fakeregfile_32x46}
proc macro_lef {master} {
    return $::lef_dir/$master.lef
}
proc macro_lib {master} {
    return $::lib_dir/$master.lib
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin and SLVT waits for the ECO stage. The others are
# the kit's own exclusions.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* *_ASAP7_75t_SL}

set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set min_buffer {BUFx2_ASAP7_75t_R A Y}
set tap_master TAPCELL_ASAP7_75t_R
