# ============================================================================
# netlist.tcl
# Verilog netlist of a checkpoint
# ============================================================================
#
# Usage: LEVEL=... ODB=... NETLIST=... openroad -exit -no_init flow/netlist.tcl

source flow/open.tcl
read_db $::env(ODB)
write_verilog $::env(NETLIST)
