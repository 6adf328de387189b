# vecunit_reduced constraints, mode func

set mode func
set core_period 400
set io_period 300
source flow/vecunit/constraints.tcl
