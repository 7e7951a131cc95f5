kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 2.52

[[timing.clock]]
name = "clk_host"
period_ns = 0.9
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "*"
period_ns = 2.52
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_half"
period_ns = 5.04
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_phy"
period_ns = 5.04
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "phy_clk_out"
period_ns = 5.04
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_ns = [0.09, 0.225]
output_ns = [0.0, 0.225]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "phy_rdata*"
input_ns = [1.26, 1.26]
output_ns = [0.0, 1.26]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
