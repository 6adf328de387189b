# Load-store unit constraints

# The mode's SDC sets mode, core_period and mem_period (ps) and then sources this file from the
# repository root, where the flow, signoff and chinook all read it.
source flow/common/clock_arrival.tcl

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mem_clk -period $mem_period [get_ports mem_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have one timing view for every corner, so they take the typical-view derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# issue and load ports
set core_inputs [get_ports {iss_valid iss_store iss_base[*] iss_offset[*] iss_size[*] iss_data[*] iss_tag[*] ld_ready}]
set core_outputs [get_ports {iss_ready ld_valid ld_tag[*] ld_data[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# memory port
set mem_inputs [get_ports {mreq_ready mrsp_valid mrsp_data[*]}]
set mem_outputs [get_ports {mreq_valid mreq_write mreq_addr[*] mreq_wdata[*] mreq_wmask[*] mrsp_ready}]
set outside [at_mean_arrival mem_clk]
set_input_delay {*}$outside -max [expr {0.40 * $mem_period}] $mem_inputs
set_input_delay {*}$outside -min 0 $mem_inputs
set_output_delay {*}$outside -max [expr {0.40 * $mem_period}] $mem_outputs
set_output_delay {*}$outside -min 0 $mem_outputs

# Reset assertion is asynchronous, and either port reaches only the reset synchronizers and the
# memory side's owed-count synchronizer. Bound the path to them and drop its hold check, which the
# synchronizers make moot.
set_max_delay -ignore_clock_latency [expr {min($core_period, $mem_period)}] \
    -from [get_ports {core_rst_n mem_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n}]

# The request and response FIFOs cross between the asynchronous domains through Gray pointers and
# two-flop synchronizers, and each domain's reset state reaches the other through a synchronizer.
# Bound every crossing by the faster period so a pointer's bits stay within one destination cycle
# of each other, and drop hold, which has no meaning between unrelated clocks.
set crossing_bound [expr {min($core_period, $mem_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mem_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]
