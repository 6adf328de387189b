# lsu constraints, mode func

set mode func
set core_period 1000
set mem_period 1000
source flow/lsu/constraints.tcl
