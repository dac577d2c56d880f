# Quad partition, shift mode

set mode shift
source constraints/lsu_quad/lsu_quad.sdc
