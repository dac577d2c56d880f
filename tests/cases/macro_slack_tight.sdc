# Quad func mode with 500 ps of setup uncertainty

set mode func
source constraints/lsu_quad/lsu_quad.sdc
set_clock_uncertainty -setup 500 [get_clocks clk]
