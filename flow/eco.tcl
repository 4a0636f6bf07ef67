# ============================================================================
# eco.tcl
# Threshold swaps for setup and hold, chosen on the routed database
# ============================================================================

# The routed block is timed on its own extraction at both corners, as
# sign-off times the functional mode. Repair may only swap a cell for its
# twin of another threshold flavour, which has the same outline and pins,
# so every wire stays as routed. An ECO that also sized cells and added
# buffers (243 cells, 549 nets routed again in the slice) was still at
# 671 routing violations after seven passes of the router, 60 minutes in.

set eco_setup_margin 15

source flow/open.tcl
source flow/corners.tcl
open_corners $out/route.odb
set_parasitics
foreach corner $analysis_corners {
  read_spef -corner $corner $out/route.spef
}

# Sign-off's view of the functional mode holds scan_en low, where the
# flow's own view times it within one cycle.
unset -nocomplain ::mode ::views
set ::clock_tree_built 1
# Sign-off times one corner a session, and the top's SDC takes its scan
# ports' delays from that corner's mean clock arrival, which a session of
# both corners cannot give. There the flow's own view serves, with scan_en
# held low as sign-off holds it: the scan ports' delays then count from the
# register nearest the mean rather than from the mean itself, and the flow
# bounds scan_en's tree, which the held value leaves out.
set handle [open constraints/$level.sdc]
set sdc_text [read $handle]
close $handle
if {[llength $analysis_corners] > 1 && [string match *mean_clock_arrival* $sdc_text]} {
  read_constraints func
  set_case_analysis 0 [get_ports scan_en]
} else {
  read_sdc constraints/$level.sdc
}

set block [ord::get_db_block]
write_corner_report eco_before

# ----------------------------------------------------------------------------
# Cells before repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A swap outside an incremental global route crashes in the router's
# callback (signal 11 in addDirtyNet), so repair runs inside one. That
# route takes the wires off the nets of every swapped cell (185 nets in the
# slice), so this session only chooses the swaps, and eco_apply.tcl makes
# them on the routed database afresh.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Where violations remain, the resizer's last-gasp phase sized 76 of the
# top's cells up despite the sequence (r18), so it is left out.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
  -skip_last_gasp

# Hold: the cell that drives a missing endpoint takes the next slower
# flavour, while setup stays where it was. In the slice these are scan
# inputs, driven straight from the previous flop of the chain. A swap is
# kept when the worst setup slack stays at or above zero, or at its value
# before the hold swaps where that was below zero, and the total negative
# setup slack does not grow: at the top, whose scan outputs miss the
# specification's functional budget, a guard on the worst slack alone had
# undone every swap (r18).
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set slowed 0
set setup_floor [expr {min(0.0, [sta::worst_slack -max])}]
set setup_total [sta::total_negative_slack -max]
for {set round 0} {$round < 4} {incr round} {
  # Path ends go stale once a cell is swapped, so only their pins' names
  # are kept.
  set ends [lmap end [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
    string map {[ \\[ ] \\]} [get_full_name [$end pin]]
  }]
  if {![llength $ends]} {
    break
  }
  set changed 0
  foreach end $ends {
    # Back from the endpoint through buffers to the first cell that has a
    # slower twin
    set pin [get_pins $end]
    set inst NULL
    set twin NULL
    for {set depth 0} {$depth < 4 && $twin eq "NULL"} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set name [get_full_name $driver]
      set cell [string range $name 0 [expr {[string last / $name] - 1}]]
      set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
      if {$inst eq "NULL"} {
        break
      }
      set master [$inst getMaster]
      foreach {from to} $slower {
        if {[string match *$from [$master getName]]} {
          set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-[string length $from]]$to]
          break
        }
      }
      set inputs [get_pins -quiet -of_objects [get_cells [string map {[ \\[ ] \\]} $cell]] -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set pin $inputs
    }
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    if {[sta::worst_slack -max] < $setup_floor || [sta::total_negative_slack -max] < $setup_total} {
      $inst swapMaster $master
      continue
    }
    incr slowed
    incr changed
  }
  if {!$changed} {
    break
  }
}
puts "eco: $slowed cells slowed for hold"

# Slew: the driver of a pin over the slew limit takes the next faster
# flavour, which has the same outline, so its wires stay as routed. The
# global route stage repairs slew on estimated wires, and the router can
# still lengthen a net well past them: in r39 the write mux's INVx1 _39929_
# drove 27.7 fF of routed wire to two AO21x1 inputs 26 um apart (0.517 ns
# against 0.32 ns at SS), where the placement estimate read 88 ps. The
# limit here sits 10% inside the specification's, for sign-off's own
# extraction. A swap is kept while hold stays at or above zero (or its
# value before, where that was below zero), and setup as in the hold swaps.
set eco_slew_limit 288.0
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

proc slew_misses {limit} {
  set_max_transition $limit [current_design]
  tee -variable text -quiet {report_check_types -max_slew -violators -max_count 100000 -no_line_splits}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]
set setup_floor [expr {min(0.0, [sta::worst_slack -max])}]
set setup_total [sta::total_negative_slack -max]
set quickened 0
set slew_start [llength [slew_misses $eco_slew_limit]]
for {set round 0} {$round < 2} {incr round} {
  set drivers {}
  foreach name [slew_misses $eco_slew_limit] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set driver_name [get_full_name $driver]
      lappend drivers [string range $driver_name 0 [expr {[string last / $driver_name] - 1}]]
    }
  }
  set changed 0
  foreach cell [lsort -unique $drivers] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set twin NULL
    foreach {from to} $faster {
      if {[string match *$from [$master getName]]} {
        set twin [[ord::get_db] findMaster [string range [$master getName] 0 end-[string length $from]]$to]
        break
      }
    }
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    if {[sta::worst_slack -min] < $hold_floor || [sta::worst_slack -max] < $setup_floor
        || [sta::total_negative_slack -max] < $setup_total} {
      $inst swapMaster $master
      continue
    }
    puts "eco: $cell from [$master getName] to [$twin getName] for slew"
    incr quickened
    incr changed
  }
  if {!$changed} {
    break
  }
}
set slew_end [llength [slew_misses $eco_slew_limit]]
set slew_over [llength [slew_misses 320.0]]
puts "eco: $quickened cells quickened for slew; pins over $eco_slew_limit ps from $slew_start to $slew_end, $slew_over over 320 ps"

# ----------------------------------------------------------------------------
# Swaps only
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "repair added $name"
  }
  lassign [dict get $before $name] master x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    error "repair moved $name"
  }
  set now [$inst getMaster]
  if {$now ne $master} {
    if {[$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]} {
      error "repair resized $name from [$master getName] to [$now getName]"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "repair removed cells"
}
puts "eco: $swapped cells swapped to another threshold flavour"

set swaps [open $out/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [lindex [dict get $before [$inst getName]] 0]
  if {[$inst getMaster] ne $master} {
    puts $swaps "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swaps
