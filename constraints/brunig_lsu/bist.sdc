# Top level, bist mode

set mode bist
source constraints/brunig_lsu/brunig_lsu.sdc
