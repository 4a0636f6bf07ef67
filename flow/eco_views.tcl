# ============================================================================
# eco_views.tcl
# Abstract and timing model of the ECO slice
# ============================================================================

source flow/open.tcl
source flow/model_limits.tcl
set out    $::env(ECO_OUT)
set corner $::env(CORNER)
set folder $out/views

open_views $out/eco.odb $corner
set_parasitics
read_spef $out/eco.spef
set ::clock_tree_built 1
read_constraints func 1

file mkdir $folder
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
limit_input_slew $folder/${level}_$corner.lib
