# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database, then incremental routing
# ============================================================================

# The routed block is timed on its own extraction at both corners. Repair
# may size cells, swap their threshold flavour and add buffers, but it
# clones no gate, so that nothing lands far from the cell it copies. The
# cells that repair leaves alone are locked while the new and resized ones
# are legalized, and only the nets that touch a changed cell are routed
# again.

# Margins over the sign-off limits: slew in percent, setup and hold in ps.
# Hold keeps room for the top's wires, which make a block's hold a few ps
# worse when it is timed in place. A margin of 15 ps took 1,202 buffers
# in the slice and left 21,008 routing violations after the first pass.
set eco_slew_margin  10
set eco_setup_margin 15
set eco_hold_margin  8

source flow/open.tcl
source flow/corners.tcl
open_corners $out/route.odb
set_parasitics
set ::clock_tree_built 1
read_constraints func
foreach corner $analysis_corners {
  read_spef -corner $corner $out/route.spef
}

set block [ord::get_db_block]
write_corner_report eco_before

# ----------------------------------------------------------------------------
# Cells before repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Slew and load with scan_en free, so that its tree is repaired too
repair_design -slew_margin $eco_slew_margin

# Setup as sign-off times the functional mode, with scan_en held low. The
# flow's own view times scan_en within one cycle, and its tree would take
# the repair that the functional paths need.
proc read_signoff_view {} {
  global level
  unset -nocomplain ::mode ::views
  read_sdc constraints/$level.sdc
}
read_signoff_view
write_corner_report eco_before_signoff_view
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal

# Hold with scan_en free again, so that the shift paths are seen
unset_case_analysis [get_ports scan_en]
read_constraints func
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal

# ----------------------------------------------------------------------------
# Legalization of the changed cells alone
# ----------------------------------------------------------------------------

set changed {}
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM COVER}} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lappend kept $inst
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$removed} {
  error "repair removed $removed cells, which the routed database still wires"
}

foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $kept {
  lassign [dict get $before [$inst getName]] master x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
    lappend changed $inst
  }
}
if {$moved} {
  error "$moved unchanged cells moved in legalization"
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells new or resized, %d nets routed again" [llength $changed] [dict size $rerouted]]

global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/eco_maze.log \
  -droute_end_iter $route_end_iteration -verbose 1

set violations 0
if {[file exists $out/eco_drc.rpt]} {
  set violations [regexp -all {violation type:} [read [open $out/eco_drc.rpt]]]
}
if {$violations} {
  write_db $out/eco_violations.odb
  error "detailed route after the ECO left $violations violations, see $out/eco_drc.rpt"
}
if {[check_antennas -report_file $out/antenna_eco.rpt]} {
  error "antenna violations after the ECO, see $out/antenna_eco.rpt"
}

write_db $out/eco.odb
write_stage_report eco

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

set rcx_rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $out/eco.spef
}
write_corner_report eco
read_signoff_view
write_corner_report eco_signoff_view
