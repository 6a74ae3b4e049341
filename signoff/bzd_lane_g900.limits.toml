# the 900 MHz grade: the core period and the crossings' bound at 1.111 ns, every other limit as at 850 MHz
kind = "block"
kit = "asap7"
cells = 56000

[limits]
# the lane's share of the 3% static drop allowed on each rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_256x32 = 1.2
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "bench_block_cycles"
max = 8000

# outline at 52% utilization, fixed at RTL freeze from the first routed lane
[[goal]]
figure = "die_area_um2"
max = 25700
