# ============================================================================
# floorplan_bre_engine.tcl
# Top outline, slice rows, spine and edge pins
# ============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $block_master]
set slice_width  [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Channel and spine are rounded to 0.432 um columns and 2.16 um row pairs,
# the grid on which the slice repeats its tracks and sites.
set column  0.432
set band    2.16
set channel [expr {$column * round($slice_channel / $column)}]
set spine   [expr {$band * round($spine_height / $band)}]

# A strip of rows between the slices and each die edge holds the port
# buffers beside their pins.
set core_width  [expr {$slice_columns * $slice_width + ($slice_columns - 1) * $channel + 2 * $port_strip}]
set core_height [expr {2 * $slice_height + $spine + 2 * $port_strip}]
set die_width   [expr {$core_width + 2 * $edge_margin}]
set die_height  [expr {$core_height + 2 * $edge_margin}]
set core_right  [expr {$die_width - $edge_margin}]
set core_top    [expr {$die_height - $edge_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin $core_right $core_top]
source $tracks
puts [format "die %.3f x %.3f um, channel %.3f um, spine %.3f um" $die_width $die_height $channel $spine]

# ----------------------------------------------------------------------------
# Slice rows
# ----------------------------------------------------------------------------

# Slices 0 to 3 form the north row as built, slices 4 to 7 the south row
# mirrored, each row west to east.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]

set north_y [expr {$core_top - $port_strip - $slice_height}]
set south_y [expr {$edge_margin + $port_strip}]
set index 0
foreach name $slices {
  set column_index [expr {$index % $slice_columns}]
  set x [expr {$edge_margin + $port_strip + $column_index * ($slice_width + $channel)}]
  if {$index < $slice_columns} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
  incr index
}
set halo $block_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set north {}
set south {}
set west  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match net_* $name]} {
    lappend north $name
  } elseif {[string match lsu_* $name]} {
    lappend south $name
  } else {
    lappend west $name
  }
}

set_io_pin_constraint -region top:*    -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region left:*   -pin_names $west
# Pins are spread along their edges, since the LSU bus packed into the
# middle of the south edge overflowed the global router there.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing
