# vecunit9 constraints, mode half

set mode half
set core_period 1305
set io_period 490
source flow/vecunit/constraints.tcl
