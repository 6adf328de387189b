# Vector unit: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.53

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.020]
period_ns = 1.32

[[timing.clock]]
name = "io_clk"
uncertainty_ns = [0.005, 0.020]
period_ns = 0.53

[[timing.clock]]
name = "core_div2"
modes = ["half"]
uncertainty_ns = [0.005, 0.020]
period_ns = 2.64

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"
