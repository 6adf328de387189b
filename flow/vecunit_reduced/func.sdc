# vecunit_reduced constraints, mode func

set mode func
set core_period 550
set io_period 300
source flow/vecunit/constraints.tcl
