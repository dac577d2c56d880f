# Port partition, shift mode

set mode shift
source constraints/lsu_port/lsu_port.sdc
