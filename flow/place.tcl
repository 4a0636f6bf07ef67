# ============================================================================
# place.tcl
# Global placement, repair and legalization
# ============================================================================

source flow/open.tcl
open_views $out/scan.odb
set_parasitics
read_constraints func

# ----------------------------------------------------------------------------
# Checks before placement
# ----------------------------------------------------------------------------

# Unconstrained endpoints and clocks
tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set open {}
foreach line [split $setup_report "\n"] {
  set item [string trim $line]
  if {$item eq "" || [string match "Warning: There are * unconstrained endpoints." $item]} {
    continue
  }
  set waived 0
  foreach pattern $unstitched_endpoints {
    if {[string match $pattern $item]} {
      set waived 1
    }
  }
  if {!$waived} {
    lappend open $item
  }
}
if {[llength $open]} {
  puts $setup_report
  error "constraints leave [llength $open] endpoints or clocks open"
}

# Supply nets
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Tied scan inputs wait for stitching
set_dont_touch [get_nets scan_in_tied_low]

# Free sites beside the padded instances
if {[llength $padded_instances]} {
  set_placement_padding -instances [get_cells $padded_instances] \
    -left $instance_padding -right $instance_padding
}

# Guide regions, given as fractions of the die
set die [$block getDieArea]
foreach {name pattern fractions} $placement_guides {
  lassign $fractions left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($left * [$die dx])}] [expr {round($bottom * [$die dy])}] \
    [expr {round($right * [$die dx])}] [expr {round($top * [$die dy])}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
}

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $cell_padding -pad_right $cell_padding

# Scan chains by location
source flow/stitch.tcl

# A first legalization lets the placement check judge the macros against
# the cells, before repair changes the netlist.
detailed_placement
check_placement -verbose
write_db $out/global.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/place.odb
write_stage_report place
save_image -width 2400 -display_option {Nets/Power 0} -display_option {Nets/Ground 0} $out/place.png
