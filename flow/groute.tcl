# ============================================================================
# groute.tcl
# Global route, repair on it and antennas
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

# The incremental route after repair routes the changed nets again, and
# can send one round a congested band: the slice's write data net _19579_
# (26 um between its pins) got a guide down to the south edge and back,
# 27.7 fF of routed wire behind an INVx1, 0.517 ns of slew at SS where the
# repair before had seen 88 ps (r39 and r41). Slew and capacitance are
# repaired once more on the routes as they now stand.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair2.rpt
check_placement -verbose
estimate_parasitics -global_routing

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

write_db $out/groute.odb
