# Port partition settings

# Synthesis
set synth_clock_period_ps 1000
set synth_black_boxes {}
set partition_masters {}

# Floorplan
# The core is sized for 54% utilisation once the block is routed. Every
# flop grows to its SDFH twin, each macro input gets two hold buffers, the
# clock tree adds 3% and repair the rest. Routed in run r07, the port
# partition's cells grew 16% over its scan netlist, which a repair growth
# of 10% gives. Taps are counted from their pitch. The partition lies under
# the row of quads between the top's corner regions, which fixes the 41 to
# 170 shape.
set target_utilisation 0.54
set repair_growth 0.10
set clock_tree_growth 0.03
set hold_buffers_per_macro_input 2
set hold_buffer BUFx2_ASAP7_75t_R
set core_aspect [expr {41.0 / 170.0}]
set core_margin 1.08
set die_step_x 4.32
set die_step_y 1.08

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_step_tracks 2

# Macros
# Facing macros of a bank leave room between their pin edges for the hold
# buffers of both. The L1 response registers sit below them.
set pair_gap 6.0
set staging_clearance 3.24
set macro_halo 1.08
set pin_edge_keepout 2.16

# Taps
set tap_distance 25

# Power grid
# The M6 straps are the block's power pins. Their 5.4 um pitch is the top's
# M8 pitch, and every partition is placed on that grid.
set strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_offset 1.35
set m5_strap_width 0.12
set m5_strap_pitch 5.4
# The staging macros draw four fifths of the partition's power; at a
# 2.16 um pitch their straps left an IR drop of 1.24% against 1% (run r05).
set m5_macro_strap_pitch 1.08

# Placement
set place_density 0.60
set pinned_outputs {quad_req_credit* quad_rsp_* ring_out_* idle asleep}
set routing_layers {M2 M6}

# Hold repair
# Hold repair may use the kit's delay cells, which the platform bars with
# its other weak cells everywhere else. In runs r16 and r20 the repair put
# 2,200 BUFx2 on hold paths, 160 um2 of the partition's 4,144 um2, and the
# block routed at 56.2% against 54 +/- 2%. HB4xp67 gives about 2.3 times
# the delay of a BUFx2 at FF for 1.4 times its area. At global route of
# run r23, 1,116 HB4xp67 and 5 buffers held what 2,200 buffers had (114 um2
# in place of 160), the block stood at 55.4% against 56.2%, and setup at
# -4.1 ps against -31.7 ps in run r22.
set hold_repair_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Patch
# A net over the slew limit after routing gets a buffer for each group of
# at most this many of its loads. A register input within the hold margin
# gets a delay buffer where its setup slack pays for it, since flat timing
# reads hold inside a partition 4 to 6 ps worse than the partition alone.
set patch_group_loads 16
set patch_buffer_cell BUFx4_ASAP7_75t_R
set patch_hold_margin_ps 5
set patch_hold_setup_ps 40
set patch_hold_cell BUFx2_ASAP7_75t_R

# Views
# The top's root gate drives the port partition's clk pin with these rising
# slews (ps, run r30), which the timing view starts its clock from.
set clock_pin_slew {ss 39 tt 25 ff 18}

# Routing
# The clock keeps to M4 and above, where the wires are wider. The four
# request and return buses converge here, and a quarter of the tracks held
# back overflowed the centre, so every layer keeps a tenth back.
set clock_layers {M4 M6}
set route_adjustments {M2-M6 0.10}
set route_allow_congestion 0
set droute_end_iterations 64
