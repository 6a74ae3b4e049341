# the 900 MHz grade: the core period and the crossings' bound at 1.111 ns, every other limit as at 850 MHz
kind = "block"
kit = "asap7"
cells = 32000

[limits]
# the top's share of the 3% static drop allowed on each rail
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# ingress
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# egress, whose consumer is far away
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# register port
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# test ports, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# 0.25 output bytes per cycle for each lane
[[goal]]
figure = "egress_bytes_per_kcycle_per_lane"
value = "bench_egress_bytes_per_kcycle / bench_lanes"
min = 250
