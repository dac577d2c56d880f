# Port partition pins

# Ports of one quad, in bit order
proc quad_pins {quad} {
    set request_low [expr {128 * $quad}]
    set credit_low [expr {4 * $quad}]
    set response_low [expr {76 * $quad}]
    return [concat \
        [port_bits quad_req_valid $quad $quad] \
        [port_bits quad_req_data $request_low [expr {$request_low + 127}]] \
        [port_bits quad_req_credit $credit_low [expr {$credit_low + 3}]] \
        [port_bits quad_rsp_valid $quad $quad] \
        [port_bits quad_rsp_data $response_low [expr {$response_low + 75}]]]
}

set vertical $pin_layer_vertical
set horizontal $pin_layer_horizontal

# Quads 0 and 3 on the sides, in their upper part, where their buses arrive
# from the corner regions; the ring shares those edges below them.
set upper [expr {$die_height * 0.62}]
set lower [expr {$die_height * 0.17}]
place_pin_row west $horizontal $upper [quad_pins 0] $pin_step_tracks
place_pin_row east $horizontal $upper [quad_pins 3] $pin_step_tracks
place_pin_row west $horizontal $lower [concat [port_bits ring_out_valid] [port_bits ring_out_data]] $pin_step_tracks
place_pin_row east $horizontal $lower [concat [port_bits ring_in_valid] [port_bits ring_in_data]] $pin_step_tracks

# Quads 1 and 2 on the north edge, clock and control between them
place_pin_row north $vertical [expr {$die_width * 0.25}] [quad_pins 1] $pin_step_tracks
place_pin_row north $vertical [expr {$die_width * 0.75}] [quad_pins 2] $pin_step_tracks
set control [concat [port_bits rst_n] [port_bits wake] [port_bits idle] [port_bits asleep] \
    [port_bits test_mode] [port_bits scan_en] [port_bits clk]]
place_pin_row north $vertical [expr {$die_width / 2}] $control $pin_step_tracks

# L1 bank ports on the south edge, bank 0 at the west
for {set bank 0} {$bank < 4} {incr bank} {
    set request_low [expr {128 * $bank}]
    set response_low [expr {76 * $bank}]
    set pins [concat \
        [port_bits l1_req_valid $bank $bank] [port_bits l1_req_ready $bank $bank] \
        [port_bits l1_req_data $request_low [expr {$request_low + 127}]] \
        [port_bits l1_rsp_valid $bank $bank] \
        [port_bits l1_rsp_data $response_low [expr {$response_low + 75}]]]
    place_pin_row south $vertical [expr {$die_width * (2 * $bank + 1) / 8.0}] $pins $pin_step_tracks
}

# Scan chains at both ends of the south edge
place_pin_row south $vertical 3.0 [port_bits scan_in] $pin_step_tracks
place_pin_row south $vertical [expr {$die_width - 3.0}] [port_bits scan_out] $pin_step_tracks
