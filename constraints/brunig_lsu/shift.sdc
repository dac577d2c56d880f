# Top level, shift mode

set mode shift
source constraints/brunig_lsu/brunig_lsu.sdc
