# Port partition, the flow's own mode
# Scan enable and BIST are left free. Repair, the clock tree and the
# partitions' timing models use this mode; sign-off judges func, bist and shift.

set mode flow
source constraints/lsu_port/lsu_port.sdc
