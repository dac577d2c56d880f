# Quad partition power grid

source flow/partition_pdn.tcl
