# ============================================================================
# views.tcl
# Abstract and timing model of a routed or placed block
# ============================================================================

source flow/open.tcl
source flow/model_limits.tcl
set corner $::env(CORNER)
set source $::env(VIEWS_FROM)

# Placed views serve checks that run ahead of routing, such as CI's early
# run of the top. Routed views carry the tree's own insertion delay, so that
# the level above balances its tree against them.
if {$source eq "eco"} {
  set folder $out/views
  open_views $out/eco.odb $corner
  set_parasitics
  read_spef $out/eco.spef
  set ::clock_tree_built 1
} else {
  set folder $out/views_placed
  open_views $out/place.odb $corner
  set_parasitics
  estimate_parasitics -placement
}
read_constraints func 1

file mkdir $folder
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib

limit_input_slew $folder/${level}_$corner.lib
