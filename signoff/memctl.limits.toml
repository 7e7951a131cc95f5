kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 2.72

[[timing.clock]]
name = "clk_host"
period_ns = 0.95
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "*"
period_ns = 2.72
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_half"
period_ns = 5.44
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_phy"
period_ns = 5.44
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "phy_clk_out"
period_ns = 5.44
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_ns = [0.095, 0.2375]
output_ns = [0.0, 0.2375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "phy_rdata*"
input_ns = [0.09, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
