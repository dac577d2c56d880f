# Top level, func mode

set mode func
source constraints/brunig_lsu/brunig_lsu.sdc
