# ============================================================================
# bre_slice_eco.toml
# Sign-off configuration of the ECO slice
# ============================================================================

include = "signoff/bre_slice.limits.toml"
design  = "designs/bre_slice_eco.json"

# The final netlist is proved against the resynthesized ECO RTL
[files]
synth = "build/bre_slice_eco/synth/bre_slice.v"
odb   = "build/bre_slice_eco/final/bre_slice.odb"
gds   = "build/bre_slice_eco/final/bre_slice.gds"

# Frozen objects of the base slice. Placement holds the macros and every
# start cell in place, and the clock tree its buffers and sinks.
[frozen]
start  = "build/bre_slice/final/bre_slice.odb"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_access.first_matched*", "u_access.second_matched*"]
reason = "the two match flops of the store hold term are new sinks of the access buffer's gated clock leaves"

# ECO size within the slice
[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_moved"
max    = 300

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bre_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bre_slice.sdc"]
vars = { MODE = "shift" }

# Port budgets of the slice, derived in the integration notes from the top's
# paths: access inputs follow the top's decode, the other inputs leave a top
# register, and every output goes to a top register.
[[timing.port]]
name       = "access_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "reduce_*"
input_pct  = [0.0, 35.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "response_*"
input_pct  = [0.0, 35.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "core_rst_n"
input_pct  = [0.0, 35.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Sub-bank SRAM
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset or clock bypass of its own; the port keeps the scan interface alike at both levels"
