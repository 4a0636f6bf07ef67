# ============================================================================
# floorplan.tcl
# Outline, macros, pins and taps of one level
# ============================================================================

source flow/open.tcl
open_views $out/synth.v
read_verilog $out/synth.v
link_design $level
source flow/floorplan_$level.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]

write_db $out/floorplan.odb
read_constraints func
write_stage_report floorplan
