# vecunit constraints, mode half

set mode half
set core_period 900
set io_period 300
source flow/vecunit/constraints.tcl
