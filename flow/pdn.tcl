# ============================================================================
# pdn.tcl
# Power grid of one level
# ============================================================================

source flow/open.tcl
open_views $out/floorplan.odb
source flow/pdn_$level.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/pdn.odb
read_constraints func
write_stage_report pdn
