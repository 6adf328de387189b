# Vector unit constraints

# Each mode's SDC sets mode, core_period and io_period (ps) and then sources this file from the
# repository root, where the flow, signoff and chinook all read it.
source flow/common/clock_arrival.tcl

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name io_clk -period $io_period [get_ports io_clk]

# Place the divided clock on the buffer after the divider flop, because a generated clock on the
# flop's own output crashes the tree builder. It exists in mode half only.
if {$mode eq "half"} {
    create_generated_clock -name core_div2 -source [get_ports core_clk] -divide_by 2 \
        [get_pins -hierarchical *u_clkdiv_buf/Y]
    set core_clock core_div2
} else {
    set core_clock core_clk
}

# Select the clock mux input of the mode; half_mode is static in operation.
set_case_analysis [expr {$mode eq "half" ? 1 : 0}] [get_ports half_mode]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have one timing view for every corner, so they take the typical-view derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# io interface
set io_inputs [get_ports {cmd_valid cmd_data[*] rsp_ready}]
set io_outputs [get_ports {cmd_ready rsp_valid rsp_data[*]}]
set outside [at_mean_arrival io_clk]
set_input_delay {*}$outside -max [expr {0.40 * $io_period}] $io_inputs
set_input_delay {*}$outside -min 0 $io_inputs
set_output_delay {*}$outside -max [expr {0.40 * $io_period}] $io_outputs
set_output_delay {*}$outside -min 0 $io_outputs

# Reset assertion is asynchronous, and either port reaches only reset synchronizers. Bound the
# path to them and drop its hold check, which the synchronizers make moot.
set_max_delay -ignore_clock_latency [expr {min($core_period, $io_period)}] \
    -from [get_ports {core_rst_n io_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n io_rst_n}]

# The command and response FIFOs cross between the asynchronous domains through Gray pointers and
# two-flop synchronizers. Bound every crossing by the faster period so a pointer's bits stay within
# one destination cycle of each other, and drop hold, which has no meaning between unrelated clocks.
set crossing_bound [expr {min($core_period, $io_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $core_clock] -to [get_clocks io_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks io_clk] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks io_clk]
set_false_path -hold -from [get_clocks io_clk] -to [get_clocks $core_clock]
