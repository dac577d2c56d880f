# Top level settings

# Synthesis
# The partitions are hardened blocks, read from their abstracts.
set synth_clock_period_ps 1000
set synth_black_boxes {lsu_quad lsu_port}
set partition_masters {lsu_quad lsu_port}

# Floorplan
# The quads sit in a row along the north edge and the port partition is
# centred under them. The strip inside each die edge holds the port buffers.
# Partitions are placed on a 0.432 um step, where the sites (0.054 um) and
# the M5 tracks (0.048 um) meet, so pins over a partition stay on track.
# The core stops short of the die edge, so that the straps clear the pins.
set edge_strip 3.0
set quad_channel 6.0
set port_channel 8.0
set placement_step 0.432
set row_height 0.27
set m4_pitch 0.048
set core_margin 0.54

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_step_tracks 2

# Macros
set macro_halo 0.54

# Taps
set tap_distance 25

# Power grid
# M8 straps run over the partitions' M6 straps at the partitions' own 5.4 um
# pitch, and M9 carries the block's supply pins. The grid above M6 is sized
# for the port partition's 62 mW, which sign-off draws from one point of the
# partition (run r08: 2.64% on VDD and 4.47% on VSS against 2%). VSS dropped
# more because its M9 straps lay 20 um either side of that point, while a
# VDD strap ran right over it. With M9 straps of each net every 10 um and
# twice the M7 straps, the same analysis on this floorplan reads 1.67% and
# 1.85% (run r12 records the sizing).
set strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 2.7
# At a 2.0 um offset the first M7 strap overlapped quad 0's west edge,
# where its configuration ring pins sit on M4, and the rails beside them
# had no via stack (PDN-0179). At 1.0 um no strap comes within 0.3 um of
# a partition's edge, and one lies in the west strip of rows.
set m7_strap_offset 1.0
set m8_strap_width 2.0
set m9_strap_width 2.4
set m9_strap_pitch 10.0
set port_strap_width 0.288
set port_strap_pitch 100.0

# Placement
set place_density 0.60
set pinned_outputs {}
set routing_layers {M2 M7}

# Routing
# The clock keeps to M4 and above, where the wires are wider; every layer
# keeps a quarter of its tracks back for the detailed router.
set clock_layers {M4 M7}
set route_adjustments {M2-M7 0.25}
set route_allow_congestion 0
# With the partitions' side pins between two of the top's M4 tracks, four
# passes left 10,218 to 10,393 violations there (runs r08 and r09). The
# pins now lie on the top's tracks, and the router runs to the end.
set droute_end_iterations 64

# Hold repair
# Hold repair uses buffers only.
set hold_repair_cells {}

# Patch
# A net over the slew limit after routing gets a buffer for each group of
# at most this many of its loads. A register input within the hold margin
# gets a delay buffer where its setup slack pays for it, since flat timing
# reads hold inside a partition 4 to 6 ps worse than the partition alone.
# The top asks for 80 ps of setup slack, because its buffer costs up to
# 53 ps at SS and flat timing reads setup at a quad's pins about 25 ps worse
# than the top's own view. At 40 ps two buffers broke flat setup in r29
# (-8.3 and -7.4 ps).
set patch_group_loads 16
set patch_buffer_cell BUFx4_ASAP7_75t_R
set patch_hold_margin_ps 5
set patch_hold_setup_ps 80
set patch_hold_cell BUFx2_ASAP7_75t_R

# Port hold
# Flat timing reads hold from the top's input ports 6.2 ps worse than the
# top's own analysis at FF (run r31), so a port keeps 12 ps. The delay cell
# takes about 13 ps at FF and 26 ps at SS into an input buffer, which the
# port's 60 ps of setup slack pays for with flat timing's offset to spare.
set port_hold_margin_ps 12
set port_hold_setup_ps 60
set port_hold_cell HB1xp67_ASAP7_75t_R

# Clock tree
# The trunk's branches and the top's own tree get delay buffers until
# their flops lie within this much of each other.
set clock_balance_tolerance_ps 10
# No wire of the trunk spans more than this from its driver to a load: at
# 112 um from the centre to a branch, the branch's input saw 78 ps of slew
# at TT with placement parasitics, against 60 ps allowed at registers'
# clock pins.
set clock_trunk_span_um 45
# The trunk's wires are estimated at their routed resistance and
# capacitance per um (kohm and fF). Routed, the 80 trunk nets of run r19
# extract at 29.3 ohm and 0.172 fF per um of their placement length,
# against 19.3 ohm for M5, since they run on M4 through via stacks.
set clock_wire_resistance 0.0293
set clock_wire_capacitance 0.1715
set clock_repeater_count 0
