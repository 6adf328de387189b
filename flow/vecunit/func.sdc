# vecunit constraints, mode func

set mode func
set core_period 1300
set io_period 410
source flow/vecunit/constraints.tcl
