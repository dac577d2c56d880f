# Tap cells

source flow/common.tcl
open_checkpoint $previous_stage

# Cut rows around the macros and place taps
# Rows beside a macro end in a tap at both ends, so short rows stay within
# the kit's 30 um well-tap distance.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage $stage
save_checkpoint $stage
