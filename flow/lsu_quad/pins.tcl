# Quad partition pins

# PE ports
# Element e takes a quarter of the north edge, counted from the west, with
# its input port and then its output port in bit order.
set north $pin_layer_vertical
for {set element 0} {$element < 4} {incr element} {
    set low [expr {64 * $element}]
    set high [expr {$low + 63}]
    set pins [concat \
        [port_bits pe_in_valid $element $element] [port_bits pe_in_ready $element $element] \
        [port_bits pe_in_data $low $high] \
        [port_bits pe_out_valid $element $element] [port_bits pe_out_ready $element $element] \
        [port_bits pe_out_data $low $high]]
    place_pin_row north $north [expr {$die_width * (2 * $element + 1) / 8.0}] $pins $pin_step_tracks
}

# Scan chains at both ends of the north edge
place_pin_row north $north 3.0 [port_bits scan_in] $pin_step_tracks
place_pin_row north $north [expr {$die_width - 3.0}] [port_bits scan_out] $pin_step_tracks

# Clock and control at the middle of the south edge
set control [concat [port_bits rst_n] [port_bits wake] [port_bits idle] [port_bits asleep] \
    [port_bits quad_id] [port_bits test_mode] [port_bits scan_en]]
set middle [expr {$die_width / 2}]
lassign [place_pin_row south $north $middle [concat $control [port_bits clk]] $pin_step_tracks] west east

# Requests west of the middle, responses and tag ports east of it
set spacing 0.5
set requests [concat [port_bits mem_req_valid] [port_bits mem_req_data] [port_bits mem_req_credit]]
set request_width [expr {[llength $requests] * 0.048 * $pin_step_tracks}]
place_pin_row south $north [expr {$west - $spacing - $request_width / 2}] $requests $pin_step_tracks
set returns [concat [port_bits mem_rsp_valid] [port_bits mem_rsp_data] \
    [port_bits tag_log_valid] [port_bits tag_log_data] [port_bits tag_log_stop] \
    [port_bits tag_replay_valid] [port_bits tag_replay_data] [port_bits tag_replay_credit]]
set return_width [expr {[llength $returns] * 0.048 * $pin_step_tracks}]
place_pin_row south $north [expr {$east + $spacing + $return_width / 2}] $returns $pin_step_tracks

# Configuration ring, in from the west and out to the east
set side $pin_layer_horizontal
place_pin_row west $side [expr {$die_height / 2}] [concat [port_bits ring_in_valid] [port_bits ring_in_data]] $pin_step_tracks
place_pin_row east $side [expr {$die_height / 2}] [concat [port_bits ring_out_valid] [port_bits ring_out_data]] $pin_step_tracks
