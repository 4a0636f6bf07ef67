# ============================================================================
# route.tcl
# Global and detailed routing with repair
# ============================================================================

source flow/open.tcl
source flow/corners.tcl
open_corners $out/cts.odb
set_parasitics
set ::clock_tree_built 1
read_constraints func

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Until the chains are stitched, every scan input hangs on one tie cell.
# The global router stalls on a net of that fanout, so each input gets a
# tie cell of its own here.
set tied [get_nets -quiet scan_in_tied_low]
if {[llength $tied]} {
  unset_dont_touch $tied
  repair_tie_fanout $tie_low/L
  detailed_placement
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow left by the router stops the stage. The congested database is
# kept for a look at its hot spots.
pin_access
if {[catch {global_route -congestion_report_file $out/route_congestion.rpt -verbose} result]} {
  write_db $out/route_congested.odb
  error "global route left overflow, see $out/route_congestion.rpt: $result"
}
estimate_parasitics -global_routing
write_corner_report global_route_before_repair

# ----------------------------------------------------------------------------
# Repair on global route
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

write_db $out/global_route.odb
write_stage_report global_route
write_corner_report global_route

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no diode cell, so a violation can only be mended by a layer
# jump.
if {[check_antennas -report_file $out/antenna_global_route.rpt]} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 10
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set lower [lindex [split $signal_layers -] 0]
set upper [lindex [split $signal_layers -] 1]
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -bottom_routing_layer $lower -top_routing_layer $upper \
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
