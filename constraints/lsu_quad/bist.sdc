# Quad partition, bist mode

set mode bist
source constraints/lsu_quad/lsu_quad.sdc
