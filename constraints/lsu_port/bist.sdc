# Port partition, bist mode

set mode bist
source constraints/lsu_port/lsu_port.sdc
