# ============================================================================
# bre_slice.toml
# Sign-off configuration of the bank slice partition
# ============================================================================

include = "signoff/bre_slice.limits.toml"
design  = "designs/bre_slice.json"

[files]
synth = "build/bre_slice/synth/bre_slice.v"
odb   = "build/bre_slice/final/bre_slice.odb"
gds   = "build/bre_slice/final/bre_slice.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bre_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bre_slice.sdc"]
vars = { MODE = "shift" }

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
