# Quad partition settings

# Synthesis
set synth_clock_period_ps 1000
set synth_black_boxes {}
set partition_masters {}

# Floorplan
# The core is sized for 54% utilisation once the block is routed. Every
# flop grows to its SDFH twin, each macro input gets two hold buffers, the
# clock tree adds 3% and repair the rest. Routed in run r07, the quad's
# cells grew 10% over its scan netlist, which a repair growth of 5% gives.
# Taps are counted from their pitch. The quads share the top's north edge,
# which fixes the 74 to 92 shape.
set target_utilisation 0.54
set repair_growth 0.05
set clock_tree_growth 0.03
set hold_buffers_per_macro_input 2
set hold_buffer BUFx2_ASAP7_75t_R
set core_aspect [expr {74.0 / 92.0}]
set core_margin 1.08
set die_step_x 4.32
set die_step_y 1.08

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_step_tracks 2

# Macros
# Facing macros of a pair leave room between their pin edges for the pick
# logic and the hold buffers of both macros.
set pair_gap 9.0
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
set m5_macro_strap_pitch 2.16

# Placement
set place_density 0.60
set pinned_outputs {mem_req_* tag_log_* tag_replay_credit* ring_out_* idle asleep}
set routing_layers {M2 M6}

# Hold repair
# Hold repair uses buffers only; the quad routes within its band with them.
set hold_repair_cells {}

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
# The top's root gate drives the quad's clk pin with these rising slews
# (ps, run r30), which the timing view starts its clock from.
set clock_pin_slew {ss 56 tt 35 ff 25}

# Routing
# The clock keeps to M4 and above, where the wires are wider; every layer
# keeps a quarter of its tracks back for the detailed router.
set clock_layers {M4 M6}
set route_adjustments {M2-M6 0.25}
set route_allow_congestion 0
set droute_end_iterations 64
