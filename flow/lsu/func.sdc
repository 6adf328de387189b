# lsu constraints, mode func

set mode func
set core_period 1475
set mem_period 900
source flow/lsu/constraints.tcl
