# Port partition die

source flow/partition_size.tcl
set die_size [partition_die_size]
