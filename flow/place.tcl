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

# Anchored cells: each group is fixed above the mean of its ports' pins for
# global placement, so that the placer draws its loads towards those pins,
# and is legalized with the rest afterwards. A pattern that matches no cell,
# or a port that is not on the die, stops the stage.
set anchored {}
if {[info exists anchored_cells]} {
  set rows [$block getRows]
  foreach {pattern ports inset} $anchored_cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "anchored_cells: no port $port"
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {round($sum_x / [llength $ports])}]
    set y [expr {round($sum_y / [llength $ports])}]
    # Inward from the edge that the pins lie on, by inset microns
    set step [ord::microns_to_dbu $inset]
    set y [expr {$y < [$die dy] / 2 ? $y + $step : $y - $step}]
    set row NULL
    foreach candidate $rows {
      set box [$candidate getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      error "anchored_cells: no row under $pattern at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    set y [[$row getBBox] yMin]
    set found 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr found
      }
    }
    if {!$found} {
      error "anchored_cells: no cell matches $pattern"
    }
    puts "place: $found cells of $pattern anchored at [ord::dbu_to_microns [lindex [[lindex $anchored end] getLocation] 0]] [ord::dbu_to_microns $y] um"
  }
}

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $cell_padding -pad_right $cell_padding

# Scan chains by location
source flow/stitch.tcl

# A first legalization lets the placement check judge the macros against
# the cells, before repair changes the netlist. Anchored cells are
# legalized with the others.
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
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
