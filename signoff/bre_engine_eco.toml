# ============================================================================
# bre_engine_eco.toml
# Sign-off configuration of the engine top with the ECO slice
# ============================================================================

include = "signoff/bre_engine.limits.toml"
design  = "designs/bre_engine_eco.json"

# The top is eleven times the slice's area, so every tool's time-out is
# tripled for it.
patience = 3

# The top is not rebuilt for the ECO, and places the ECO slice by its views
[vars]
slice_views = "build/bre_slice_eco/views"

[files]
synth = "build/bre_engine/synth/bre_engine.v"
odb   = "build/bre_engine/final/bre_engine.odb"
gds   = "build/bre_engine/final/bre_engine.gds"

# Everything of the top's own is frozen
[frozen]
start  = "build/bre_engine/final/bre_engine.odb"
keep   = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO changes only the inside of the slice"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bre_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bre_engine.sdc"]
vars = { MODE = "shift" }

# Sub-bank SRAM
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Bank slice partition
[[macro]]
name = "bre_slice"
lef  = "$slice_views/bre_slice.lef"
gds  = "build/bre_slice_eco/final/bre_slice.gds"
lib  = { slow = "$slice_views/bre_slice_SS.lib", fast = "$slice_views/bre_slice_FF.lib", typical = "$slice_views/bre_slice_TT.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by placement"

# A scan chain that changes clock passes a lockup latch, open while the
# launching flop's clock is low (placement's stitching adds them).
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches where a chain changes from one clock to another"

# Ports that the design reads in part or drives constant
[[allow]]
what   = "unread_input"
names  = [
  "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]",
  "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]",
  "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
  "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
  "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the only register that the AHB-Lite port writes is the error register, whose three write-one-to-clear bits take hwdata[2:0], and a transfer is active when htrans[1] is set, NONSEQ and SEQ alike; the ports keep the bus's full width"

[[allow]]
what   = "constant_output"
names  = ["net_out_credit_count[1]"]
reason = "the egress returns one credit for each freed ingress entry, or the whole ingress depth of four in the first cycle after a core reset, so the count is 0, 1 or 4 and its bit 1 is never set; the port keeps the interface's three-bit width"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers"

# The AHB-Lite slave reaches core-domain registers by a four-phase request
# and acknowledge, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_cdc.request"]
modes  = ["func"]
reason = "four-phase request, fabric to core, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.u_cdc.acknowledge"]
modes  = ["func"]
reason = "four-phase acknowledge, core to fabric, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_cdc.core_index", "u_ahb_regs.u_cdc.core_write", "u_ahb_regs.u_cdc.core_wdata"]
modes  = ["func"]
reason = "held from the rise of the request to the fall of the acknowledge; the core reads them only behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.u_cdc.done_rdata"]
modes  = ["func"]
reason = "held while the acknowledge is up; the fabric reads it only behind the acknowledge synchronizer"

