# Quad partition, func mode

set mode func
source constraints/lsu_quad/lsu_quad.sdc
