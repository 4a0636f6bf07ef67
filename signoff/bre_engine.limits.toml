# Engine top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# LSU port, south edge
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Network ingress and egress, north edge
[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite register port, west edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports carry no functional data and are sampled only in the shift
# mode, so the functional mode asks only that their paths fit in one cycle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and the test mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Share of the 3% static drop budget
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Tile throughput, uncontended load latency and same-word reduce spacing
[[goal]]
figure = "bench_tile_cycles"
max = 148

[[goal]]
figure = "bench_load_cycles"
max = 6

[[goal]]
figure = "bench_same_word_cycles"
max = 4
