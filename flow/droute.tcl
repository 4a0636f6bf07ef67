# ============================================================================
# droute.tcl
# Detailed route, routed checks and extraction
# ============================================================================

source flow/open.tcl
source flow/corners.tcl
open_corners $out/groute.odb
set_parasitics
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -droute_end_iter $route_end_iteration -verbose 1

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set violations [regexp -all {violation type:} [read [open $out/route_drc.rpt]]]
}
if {$violations} {
  write_db $out/route_violations.odb
  error "detailed route left $violations violations, see $out/route_drc.rpt"
}
if {[check_antennas -report_file $out/antenna_route.rpt]} {
  error "antenna violations after detailed route, see $out/antenna_route.rpt"
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $out/route.odb
write_stage_report route

set rcx_rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/route.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $out/route.spef
}
write_corner_report route
