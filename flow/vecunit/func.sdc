# vecunit constraints, mode func

set mode func
set core_period 1320
set io_period 530
source flow/vecunit/constraints.tcl
