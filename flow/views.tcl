# ============================================================================
# views.tcl
# Abstract and timing model of a placed block
# ============================================================================

source flow/open.tcl
set corner $::env(CORNER)
open_views $out/place.odb $corner
set_parasitics
estimate_parasitics -placement
read_constraints func 1

file mkdir $out/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib
