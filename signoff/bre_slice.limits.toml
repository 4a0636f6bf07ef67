# Bank slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

# Core clock, functional and scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Share of the 3% static drop budget
[limits]
ir_drop_pct = 1.0

# Layers M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power at full activity
[power]
macro_mw.fakeram_256x128 = 5.0

# Outline at 52% utilization, set at RTL freeze (141.696 um x 133.920 um)
[[goal]]
figure = "die_area_um2"
max = 18976
