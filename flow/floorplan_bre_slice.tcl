# ============================================================================
# floorplan_bre_slice.tcl
# Slice outline, SRAM row and spine-side pins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Area from the netlist
# ----------------------------------------------------------------------------

set nonscan [split [string trim [read [open $out/nonscan.txt]]] "\n"]
set cell_area   0.0
set scan_growth 0.0
set sram_area   0.0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr sram_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match DFFHQN* $name] && [$inst getName] ni $nonscan} {
    set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

set hold_area    [expr {$sram_inputs * $hold_buffers * $hold_buffer_area}]
set planned_area [expr {($cell_area + $scan_growth) * (1 + $repair_growth) + $hold_area + $sram_area}]

puts [format "cells %.1f um2, scan growth %.1f, hold room %.1f, SRAMs %.1f" \
  $cell_area $scan_growth $hold_area $sram_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is a whole number of 0.432 um columns and 2.16 um row pairs, so
# that every metal pitch and the site grid repeat at its edges, mirrored or
# not, when the top places it.
set column 0.432
set band   2.16
foreach {size step} [list $die_width $column $die_height $band] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error [format "die size %.3f um is not a whole number of %.3f um steps" $size $step]
  }
}

set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
set core_area  [expr {($core_right - $core_margin) * ($core_top - $core_margin)}]
set planned_utilization [expr {$planned_area / $core_area}]
puts [format "planned %.1f um2, core %.1f um2, %.1f %% against %.0f %%" \
  $planned_area $core_area [expr {100 * $planned_utilization}] [expr {100 * $utilization}]]
if {$planned_utilization > $utilization} {
  error [format "planned area %.1f um2 fills %.1f %% of the frozen core, over the planned %.0f %%" \
    $planned_area [expr {100 * $planned_utilization}] [expr {100 * $utilization}]]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks
puts [format "die %.3f x %.3f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Sub-banks 0 to 3 stand west to east along the north edge, each with its
# pin channel on its west side.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

set sram_width  [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getHeight]]
set sram_pitch  [expr {($core_right - $core_margin) / [llength $srams]}]
if {$sram_pitch < $sram_channel + $sram_width + [lindex $sram_halo 0]} {
  error "slice too narrow for [llength $srams] SRAMs with their channels"
}

# place_macro snaps up to the next M4 track, so ask for one pitch lower.
set sram_y [expr {$core_top - $sram_height - 0.048}]
set index 0
foreach name $srams {
  set sram_x [expr {$core_margin + $index * $sram_pitch + $sram_channel}]
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation R0
  incr index
}
# Rows are cut across each SRAM's pin channel, so that no logic is placed
# there. Only M3 and M5 cross an SRAM, both vertical, so a net between
# cells in two channels has no way across.
set halo [list $sram_channel [lindex $sram_halo 1]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal faces the spine on the south edge. Data bits of the reduce,
# store and load buses are interleaved so that bit b of all three meets in
# one place, and the clock and test pins sit in the middle.
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}

proc bus {ports name} {
  set bits {}
  foreach port $ports {
    if {[regexp {^(\w+)(\[\d+\])?$} $port -> base] && $base eq $name} {
      lappend bits $port
    }
  }
  return [lsort -dictionary $bits]
}

proc buses {ports names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus $ports $name]
  }
  return $pins
}

set west   [buses $ports {reduce_valid reduce_addr reduce_opcode reduce_barrier reduce_credit}]
set middle [buses $ports {core_clk core_rst_n scan_en test_mode scan_in scan_out}]
set east   [buses $ports {access_valid access_store access_addr access_mask access_tag access_credit
  response_valid response_tag response_credit applied_valid applied_barrier}]

set data [lmap name {reduce_data access_wdata response_data} {bus $ports $name}]
set width [llength [lindex $data 0]]
set order $west
for {set bit 0} {$bit < $width} {incr bit} {
  if {$bit == $width / 2} {
    set order [concat $order $middle]
  }
  foreach bits $data {
    lappend order [lindex $bits $bit]
  }
}
set order [concat $order $east]

if {[lsort $ports] ne [lsort $order]} {
  error "slice pin order does not match the netlist's ports"
}

set_io_pin_constraint -region bottom:* -group -order -pin_names $order
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing -min_distance_in_tracks
