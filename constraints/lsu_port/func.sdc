# Port partition, func mode

set mode func
source constraints/lsu_port/lsu_port.sdc
