# vecunit_reduced constraints, mode func

set mode func
set core_period 710
set io_period 410
source flow/vecunit/constraints.tcl
