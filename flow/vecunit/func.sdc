# vecunit constraints, mode func

set mode func
set core_period 1305
set io_period 495
source flow/vecunit/constraints.tcl
