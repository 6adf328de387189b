# vecunit constraints, mode func

set mode func
set core_period 700
set io_period 300
source flow/vecunit/constraints.tcl
