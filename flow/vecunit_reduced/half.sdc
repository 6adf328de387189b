# vecunit_reduced constraints, mode half

set mode half
set core_period 710
set io_period 410
source flow/vecunit/constraints.tcl
