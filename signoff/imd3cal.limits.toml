# IMD3 calibration engine, assembled top: the specification's limits
kind = "block"
kit = "asap7"

# twice the top logic's own estimate of 22,000 cells
cells = 44000

# top share of the 3% static drop; the banks hold the other 1.0%
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry chip power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.305]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "coef_*"
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "irq"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

# scan shift at 200 MHz: half the period on each side of every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# one iteration: 3,072 capture cycles, 1,024/LANES correlation cycles, at most 100 more
[[goal]]
figure = "iteration_cycles_beyond_correlation"
value = "bench_iteration_cycles - 1024 / bench_lanes_per_bank"
max = 3172

# the sizing parameter's accepted range
[[goal]]
figure = "bench_lanes_per_bank"
min = 1
max = 2

# the outline fixed at RTL freeze: 411.804 x 274.590 um (3:2), from the banks
# at 62% utilization, the spine and the 12 um channels
[[goal]]
figure = "die_area_um2"
min = 113000
max = 113100
