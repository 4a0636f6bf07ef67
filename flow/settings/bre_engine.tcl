# ============================================================================
# bre_engine.tcl
# Engine top level settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slice is a hardened partition, so the top sees it as a black box here
# and through its abstract and timing models later.
set clock_period     1176
set synth_flavours   {L R}
set keep_modules     {}
set blackbox_modules {bre_slice}
# Registers with an enabled synchronous clear keep their names (synth.tcl)
set unmap_enabled_clears 1
set block_master     bre_slice
set block_views      build/bre_slice/views
set block_lefs       [list $block_views/bre_slice.lef]
set block_libs       [dict create \
  SS [list $block_views/bre_slice_SS.lib] \
  TT [list $block_views/bre_slice_TT.lib] \
  FF [list $block_views/bre_slice_FF.lib]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four slices, the south row mirrored about the x axis so that
# both rows face the spine.
set slice_columns    4
set slice_channel    10.0
# The return merge and the crossbar run all their buses along the spine
# toward its middle. At 48 um its horizontal layers overflowed by 20,704 in
# a trial global route, so it is a third taller.
set spine_height     64.0
set edge_margin      2.16
set port_strip       4.32
set block_halo       {1.0 1.0}

# Pins: network north, LSU south, register port, clocks, resets and test
# west. Signals reach the edges over the slices on M6 and M7.
set pin_layer_horizontal M6
set pin_layer_vertical   M7
set pin_spacing        0.4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
set cell_padding     0
set setup_margin     0

# Top nets are long and cross the slices on M6 and M7, so placement
# estimates them with the mean of M4 to M7 rather than the platform's
# lower-layer figure.
set signal_rc_layers {M4 M5 M6 M7}
set padded_instances {}
set instance_padding 0

# No guide region: a region around the two flops of the core reset
# synchronizer made global placement diverge (GPL-0305) once the slices
# carried scan chains, and without it the reset path to the ready ports
# comes within 4 ps.
set placement_guides {}

# Each port's reset synchronizer closes that port's ready and event
# outputs. In r23 the placer put both beside the core reset synchronizer on
# the west edge, at 59 um, and the path to lsu_rsp_valid at 392 um on the
# south edge missed its output budget by 100.4 ps at SS, 450 ps of it in
# wire and buffers. Each is fixed above the mean of its ports' pins, 5 um
# inside the edge, for global placement, so that the placer draws its gates
# there too, and the first legalization takes it with the rest. Pattern,
# ports and inset in um:
set anchored_cells {
  u_lsu_port_core_reset_sync.*     {lsu_req_ready lsu_done_valid}                          5.0
  u_lsu_response_reset_sync.*      {lsu_rsp_valid}                                         5.0
  u_net_port_core_reset_sync.*     {net_in_ready net_out_credit_valid net_out_done_valid}  5.0
  u_ahb_port_reset_sync.*          {ahb_hreadyout}                                         5.0
}
set anchored {}

proc anchor_cells {} {
  global anchored_cells anchored
  set block [ord::get_db_block]
  set die [$block getDieArea]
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
    # Moved inward from the nearest edge
    set step [ord::microns_to_dbu $inset]
    set west  [expr {$x - [$die xMin]}]
    set east  [expr {[$die xMax] - $x}]
    set south [expr {$y - [$die yMin]}]
    set north [expr {[$die yMax] - $y}]
    set nearest [tcl::mathfunc::min $west $east $south $north]
    if {$nearest == $south} {
      set y [expr {$y + $step}]
    } elseif {$nearest == $north} {
      set y [expr {$y - $step}]
    } elseif {$nearest == $west} {
      set x [expr {$x + $step}]
    } else {
      set x [expr {$x - $step}]
    }

    # Snapped to a site of the row under the point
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

    set start $x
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
    puts "place: $found cells of $pattern anchored at [ord::dbu_to_microns $start] [ord::dbu_to_microns $y] um"
  }
}

# Port strips
# Global placement filled the north strip with 657 ingress entry registers
# beside their pins (r31, r36), so that the entries' outputs, four times as
# many wires as the inputs, crossed the north slices to the spine, and the
# strip's own nets detoured on the closed global route of r36 (80 fF on a
# two-pin scan net, -1,668.5 ps at SS, 408 slew violations). Global
# placement therefore keeps every cell out of the north and south strips
# but for a window around the pins of each anchored synchronizer. The
# blockages are taken away before the first legalization, so that port and
# repair buffers still go beside their pins.
set strip_window 10.0

proc block_port_strips {} {
  global anchored_cells port_strip strip_window
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set height [ord::microns_to_dbu $port_strip]
  set margin [ord::microns_to_dbu $strip_window]
  set south_windows {}
  set north_windows {}
  foreach {pattern ports inset} $anchored_cells {
    set xs {}
    set ys {}
    foreach port $ports {
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}]]
    if {[lindex $ys 0] < [$die dy] / 2} {
      lappend south_windows $window
    } else {
      lappend north_windows $window
    }
  }

  set blockages {}
  foreach {y0 y1 windows} [list \
      [$core yMin] [expr {[$core yMin] + $height}] $south_windows \
      [expr {[$core yMax] - $height}] [$core yMax] $north_windows] {
    set x [$core xMin]
    foreach window [lsort -integer -index 0 $windows] {
      lassign $window left right
      if {$left > $x} {
        lappend blockages [odb::dbBlockage_create $block $x $y0 $left $y1]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$core xMax]} {
      lappend blockages [odb::dbBlockage_create $block $x $y0 [$core xMax] $y1]
    }
  }
  puts "place: [llength $blockages] blockages over the port strips"
  return $blockages
}

# Synthesis maps every constant to one tie cell of each kind. In r44 the
# tie-high cell stood at the north-east corner and its net reached the
# unused set inputs and first-stage data inputs of six reset synchronizers
# across the die, 379 um by 336 um of wire behind a TIEHIx1: 1.835 ns of
# slew at SS on 18 pins. Once the cells have their places, each load of
# the tie-high net gets a tie cell of its own beside it. The only tie-low
# net is the scan inputs' (scan_in_tied_low), which waits for stitching
# and gets its tie cells in the global route stage.
proc tie_cells_at_loads {} {
  global tie_high
  repair_tie_fanout -separation 1.0 $tie_high/H
}

# The placement stage's global placement and first legalization take the
# anchors and the strip blockages. Both commands are wrapped here, so that
# the stage script stays the slice's.
if {[info commands global_placement] ne "" && [info commands placer_global_placement] eq ""} {
  rename global_placement placer_global_placement
  proc global_placement {args} {
    set strips {}
    if {[string match *place.tcl [info script]]} {
      anchor_cells
      set strips [block_port_strips]
    }
    uplevel 1 [list placer_global_placement {*}$args]
    foreach blockage $strips {
      odb::dbBlockage_destroy $blockage
    }
    if {[string match *place.tcl [info script]]} {
      tie_cells_at_loads
    }
  }
  rename detailed_placement placer_detailed_placement
  proc detailed_placement {args} {
    foreach inst $::anchored {
      $inst setPlacementStatus PLACED
    }
    set ::anchored {}
    uplevel 1 [list placer_detailed_placement {*}$args]
  }
}

# Until the chains are stitched, the slice's scan outputs are tied low and
# its timing model has no arc to them, so these top outputs see no path.
set unstitched_endpoints {scan_out*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The slices' clock pins hang on lines of their own from the register
# tree, balanced against their models' insertion (cts_bre_engine.tcl).
set clock_buffer        BUFx12_ASAP7_75t_L
set clock_ndr           none
set leaf_clock_masters  {}

# The top's tree came out up to 75 ps slower on global routes than on the
# placement estimate, which took the slices' outputs into the spine 78 ps
# short of hold. Hold repair inside the incremental global route then ran
# for over an hour at the top, so the tree's repair keeps a wide margin
# and global route repairs only what still fails.
set hold_margin         50

# The port registers along the die edges and the spine's registers stand
# far apart on the top's tree, and hold repair of the shift paths between
# them stopped at the resizer's default of 20% new buffers (RSZ-0060, 6,560
# buffers, hold still 15 ps short). The top has room, so its hold repair
# may add up to 60%.
#
# The platform bars the HB delay cells with the other small cells. Hold
# repair of r20's tree took 8,759 buffers once the tree stage's own were
# taken out, and 4,975 HB cells with them free (507.7 against 638.5 um2),
# where the spine's densest rows carried a hold buffer in every third
# cell. They are freed for the hold repairs alone.
set hold_delay_cells    {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

proc hold_repair {args} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  uplevel 1 [list resizer_repair_timing {*}$args]
  set_dont_use [get_lib_cells $::hold_delay_cells]
  split_hold_cells
}

# Hold repair hangs one delay cell on a net whose loads all lack hold, and
# an HB4 with several loads is slow: one took 277 ps on the worst path into
# the ingress (r23, net_in_data[76]). Each further load gets a copy of the
# cell of its own, beside it, fed from the same net. The caller legalizes.
proc split_hold_cells {} {
  set block [ord::get_db_block]
  set copies 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match HB* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set source [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $source eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2 || [llength [$net getBTerms]]} {
      continue
    }
    incr cells
    foreach iterm [lrange $loads 1 end] {
      set copy [odb::dbInst_create $block $master [$inst getName]_load$copies]
      lassign [$iterm getAvgXY] found x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $source
      set out [odb::dbNet_create $block [$net getName]_load$copies]
      [$copy findITerm Y] connect $out
      $iterm connect $out
      incr copies
    }
  }
  global_connect
  puts "split_hold_cells: $copies copies for $cells delay cells with several loads"
}

# On global routes, the ports are buffered and slew is repaired with a
# margin ahead of the setup repair, and the ports are tied after the hold
# repair, before the route closes (flow/groute_bre_engine.tcl).
if {[info commands repair_timing] ne "" && [info commands resizer_repair_timing] eq ""} {
  rename repair_timing resizer_repair_timing
  proc repair_timing {args} {
    set groute [string match *groute.tcl [info script]]
    if {"-hold" in $args} {
      lappend args -max_buffer_percent 60
      set margin [lsearch -exact $args -hold_margin]
      if {$margin >= 0 && $groute} {
        lset args [expr {$margin + 1}] 0
      }
    }
    if {$groute} {
      lappend args {*}[groute_repair_options {*}$args]
    }
    if {"-setup" in $args && $groute} {
      uplevel 1 groute_before_hold
    }
    if {"-hold" in $args} {
      uplevel 1 [list hold_repair {*}$args]
    } else {
      uplevel 1 [list resizer_repair_timing {*}$args]
    }
    if {"-hold" in $args && $groute} {
      uplevel 1 groute_after_hold
    }
    if {"-setup" in $args && [string match *eco.tcl [info script]]} {
      uplevel 1 eco_path_hold_swaps
    }
  }
}

# Further options of repair on global routes, kept apart so that they
# change the global route stage alone
source flow/groute_bre_engine.tcl
# Hold swaps of the ECO stage along whole paths, kept apart likewise
source flow/eco_bre_engine.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only the supply mesh. The global router put the clock
# nets on the lowest layers it was given, so the lines along the spine ran
# on M4 at 20 ohm/um. Without M4, they run on M6 at 12 ohm/um.
set signal_layers       M2-M7
set clock_layers        M5-M7
# Logic fills an eighth of the spine's rows, so the router may take more
# of each layer's tracks than in the slice. The vertical layers were
# hardly used in that trial (M7 at 4%), the horizontal ones are the limit.
set layer_adjustments   {M2 0.25 M3 0.20 M4 0.10 M5 0.15 M6 0.10 M7 0.15}
set route_end_iteration 64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler of each threshold flavour, because the placer keeps a flavour's
# implant apart from the others.
set fill_cells          {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set block_gds           [list build/$block_master/final/$block_master.gds]
