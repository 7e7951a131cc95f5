kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 1.4

[[timing.clock]]
name = "*"
period_ns = 1.4
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_half"
period_ns = 2.8
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "phy_clk_out"
period_ns = 2.8
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
