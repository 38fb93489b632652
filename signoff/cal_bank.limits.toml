# Bank partition, hardened once and placed six times: the specification's limits
kind = "block"
kit = "asap7"

# twice the partition's own estimate of 50,000 cells
cells = 100000

# bank share of the 3% static drop; the top holds the other 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimate at one access per cycle
[power]
macro_mw = { fakeram_256x64 = 1.8 }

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
