# ============================================================================
# cts_bre_engine.tcl
# Steps of the engine top around its clock tree
# ============================================================================

# The builder puts hardened blocks on a macro tree of its own and balances
# it only on average, so that the slices were clocked up to 400 ps away
# from the top registers that talk to them (r13). Here the slices' clock
# pins leave the clock net before the tree is built. Afterwards each one
# hangs on the point of the top's tree whose arrival, plus the wire to the
# slice, comes nearest to the arrival of the top registers around it less
# the slice's own insertion delay from its slow timing model.

# Top registers within this distance of a slice's clock pin set its target
set balance_radius  150.0
# The slices' clock
set balance_clock   core_clk
# Each slice is fed from a tap of the tree by a line of its own, with a
# repeater every repeater_step and a last buffer beside its pin. Such a
# line cost about line_delay per um and slice_buffer_delay at its end.
set repeater_step      100.0
set line_delay         0.55
set slice_buffer_delay 55.0
# Longest signal wire without a repeater, um
set max_wire_length    250.0
# The slices' scan outputs: lines of these, when longer than the shortest
set scan_line_master   BUFx12f_ASAP7_75t_L
set scan_line_step     80.0
set scan_line_shortest 150.0

# The settings give the tree's hold repair 50 ps, to cover the top's
# tree reading slower on global routes. That took 20,326 hold buffers for
# 8,874 endpoints, more than the top's cell ceiling, so the tree's repair
# keeps 20 ps here.
set hold_margin 20

set block_clock_pins {}

proc before_tree {} {
  global block block_master block_clock_pins
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend block_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  puts "before_tree: [expr {[llength $block_clock_pins] / 2}] slice clock pins off the clock net"
}

# Mean of the slow model's max_clock_tree_path values of a block's clock pin
proc block_insertion {} {
  global block_libs block_master
  set handle [open [lindex [dict get $block_libs SS] 0]]
  set text [read $handle]
  close $handle
  set values {}
  set wanted 0
  foreach line [split $text "\n"] {
    if {[string match *max_clock_tree_path* $line]} {
      set wanted 1
    } elseif {$wanted && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      lappend values $value
      set wanted 0
    }
  }
  if {![llength $values]} {
    error "no max_clock_tree_path in the slow model of $block_master"
  }
  return [expr {[tcl::mathfunc::max {*}$values]}]
}

# Whether only buffers stand between a net and the root, so that a slice
# never lands behind a clock gate. Placement may have buffered the port.
proc buffered_from {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# A line of repeaters from a point on a net to a sink: along the source's
# row, then across to the sink, one every step, and the last beside the
# sink. Returns the net that reaches the sink.
proc repeater_line {net from to master step buffer_prefix net_prefix} {
  global block
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $from fx fy
  lassign $to px py
  set distance [expr {(abs($fx - $px) + abs($fy - $py)) / double($dbu)}]
  set points {}
  for {set stage 1} {$stage <= int($distance / $step)} {incr stage} {
    set along [expr {$stage * $step * $dbu}]
    set run [expr {abs($px - $fx)}]
    if {$along <= $run} {
      lappend points [list [expr {$fx + ($px > $fx ? $along : -$along)}] $fy]
    } else {
      set rest [expr {$along - $run}]
      lappend points [list $px [expr {$fy + ($py > $fy ? $rest : -$rest)}]]
    }
  }
  lappend points [list $px $py]
  set type [$net getSigType]
  set count 0
  foreach point $points {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${buffer_prefix}_$count]
    $buffer setLocation {*}[lmap value $point {expr {int($value)}}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${net_prefix}_$count]
    $net setSigType $type
    [$buffer findITerm Y] connect $net
    incr count
  }
  return $net
}

# The top's tree reads slower on global routes than on the placement
# estimate. In a probe on the tree of run r17, the gated branches of the
# LSU port's registers and of the crossbar rows, under the crowded south
# edge and spine, read up to 2.6 times their estimated wire capacitance,
# the clock tree's nets 1.2 times on the whole, and the landing registers
# 90 ps later, while the slices' lines read 1.07 times. The slice's own
# tree read within 7 ps of its global routes once routed. So the standing
# tree is routed globally here, and each of its cells and nets gets the
# derate that brings its delay on the placement estimate to its delay on
# global routes. The slices' balance and the tree's repair then see the
# tree as global routing will. Derates stay in this session only.
set calibrate_clamp {0.8 3.0}

# Clock pins in the tree: {net driver_pin {sink_pin ...}} of each clock net
# driven by a cell, and {instance input output} of each cell that drives one.
proc tree_pins {} {
  global block
  set nets {}
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lappend nets [list [$net getName] [$inst getName]/[[$driver getMTerm] getName] $sinks]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$input ne ""} {
      lappend cells [list [$inst getName] $input [$inst getName]/[[$driver getMTerm] getName]]
    }
  }
  return [list $nets $cells]
}

proc tree_arrivals {pins} {
  set arrivals {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value]} {
        dict set arrivals $name $value
      }
    }
  }
  return $arrivals
}

proc calibrate_tree {} {
  global signal_layers clock_layers layer_adjustments calibrate_clamp
  lassign [tree_pins] nets cells
  set pins {}
  foreach net $nets {
    lappend pins [lindex $net 1] {*}[lindex $net 2]
  }
  set pins [lsort -unique $pins]
  estimate_parasitics -placement
  set before [tree_arrivals $pins]

  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route
  estimate_parasitics -global_routing
  set after [tree_arrivals $pins]
  estimate_parasitics -placement

  # This routing's guides would otherwise be written with the tree's
  # database, and the incremental routing of the global route stage then
  # stopped on an edge whose usage had wrapped below zero (GRT-0228).
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  grt::clear_route_guides

  lassign $calibrate_clamp low high
  set delays {}
  foreach cell $cells {
    lassign $cell inst input output
    if {![dict exists $before $input] || ![dict exists $before $output] || ![dict exists $after $input] || ![dict exists $after $output]} {
      continue
    }
    set old [expr {[dict get $before $output] - [dict get $before $input]}]
    set new [expr {[dict get $after $output] - [dict get $after $input]}]
    if {$old > 1.0} {
      lappend delays cell [get_cells $inst] [expr {min($high, max($low, $new / $old))}]
    }
  }
  foreach net $nets {
    lassign $net name driver sinks
    set old 0.0
    set new 0.0
    foreach sink $sinks {
      if {[dict exists $before $sink] && [dict exists $after $sink] && [dict exists $before $driver] && [dict exists $after $driver]} {
        set old [expr {$old + [dict get $before $sink] - [dict get $before $driver]}]
        set new [expr {$new + [dict get $after $sink] - [dict get $after $driver]}]
      }
    }
    if {$old > 1.0} {
      lappend delays net [get_nets $name] [expr {min($high, max($low, $new / $old))}]
    }
  }
  # STA warns of each derate over 2; the branches under the crowded edge
  # reach 3.
  suppress_message STA 469
  set cell_count 0
  set net_count 0
  foreach {kind object ratio} $delays {
    set option [dict get {cell -cell_delay net -net_delay} $kind]
    set_timing_derate -clock $option -early [expr {0.95 * $ratio}] $object
    set_timing_derate -clock $option -late  [expr {1.05 * $ratio}] $object
    incr ${kind}_count
  }
  set ratios [lsort -real [lmap {kind object ratio} $delays {set ratio}]]
  puts [format "calibrate_tree: %d cells and %d nets derated, %.2f to %.2f, median %.2f" \
    $cell_count $net_count [lindex $ratios 0] [lindex $ratios end] [lindex $ratios [expr {[llength $ratios] / 2}]]]
}

proc after_tree {} {
  global block block_clock_pins clock_buffer balance_radius balance_clock repeater_step line_delay slice_buffer_delay max_wire_length
  set balance_root [lindex $block_clock_pins 1]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints func
  calibrate_tree

  set insertion [block_insertion]
  puts [format "after_tree: slice insertion delay %.1f ps (slow model)" $insertion]

  # Clock pins of the registers on the slices' clock, and their arrivals
  set registers {}
  foreach pin [all_registers -clock [get_clocks $balance_clock] -clock_pins] {
    set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getAvgXY] found x y
    lappend registers [list $x $y [get_property $pin arrival_max_rise]]
  }
  set arrivals [lsort -real [lmap register $registers {lindex $register 2}]]
  puts [format "after_tree: %d top registers on %s, arrival %.1f to %.1f ps, median %.1f ps" \
    [llength $registers] $balance_clock [lindex $arrivals 0] [lindex $arrivals end] \
    [lindex $arrivals [expr {[llength $arrivals] / 2}]]]

  # Taps: outputs of the tree's buffers on its free part, with their
  # arrivals. The root wire and the upper nets are left out, since each
  # line hung there slows every branch below it.
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || ![buffered_from [$output getNet] $balance_root]} {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend taps [list [$output getNet] $x $y [clock_arrival [$inst getName]/Y]]
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {iterm root} $block_clock_pins {
    lassign [$iterm getAvgXY] found px py
    set sum 0.0
    set count 0
    foreach register $registers {
      lassign $register x y arrival
      if {(abs($x - $px) + abs($y - $py)) / double($dbu) <= $balance_radius} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {!$count} {
      error "no top register within $balance_radius um of [[$iterm getInst] getName]"
    }
    set local [expr {$sum / $count}]
    set target [expr {$local - $insertion}]

    set best NULL
    set best_error 1e30
    foreach tap $taps {
      lassign $tap net x y arrival
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      set estimate [expr {$arrival + $line_delay * $distance + $slice_buffer_delay}]
      set miss [expr {abs($estimate - $target)}]
      if {$miss < $best_error} {
        set best_error $miss
        set best $tap
      }
    }
    if {$best eq "NULL"} {
      error "no tap of the clock tree for [[$iterm getInst] getName]"
    }
    lassign $best net tx ty arrival
    set distance [expr {(abs($tx - $px) + abs($ty - $py)) / double($dbu)}]

    # Repeaters along the tap's row, then across to the pin, and the last
    # buffer at the pin
    set slice [[$iterm getInst] getName]
    set net [repeater_line $net [list $tx $ty] [list $px $py] $clock_buffer $repeater_step \
      clkbuf_$slice clknet_$slice]
    set count [expr {int($distance / $repeater_step) + 1}]
    $iterm connect $net
    puts [format "after_tree: %s on %s, registers around %.1f ps, target %.1f ps, tap %.1f ps at %.1f um, %d buffers" \
      $slice [[lindex $best 0] getName] $local $target $arrival $distance $count]
  }
  global_connect
  detailed_placement

  estimate_parasitics -placement
  foreach {iterm root} $block_clock_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "after_tree: %s arrives at %.1f ps" $name [clock_arrival $name]]
  }

  scan_out_lines
  estimate_parasitics -placement

  # Every other long wire of the top gets repeaters here.
  repair_design -max_wire_length $max_wire_length
}

# The slices' scan outputs cross the spine to the scan ports on the west
# edge, up to 560 um, with half a cycle to do it in. Placement left them
# a few buffers with wires of up to 274 um between (about 130 ps each),
# and repair did not mend them. Each such chain is replaced by a line of
# strong repeaters.
proc scan_out_lines {} {
  global block block_master scan_line_master scan_line_step scan_line_shortest
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lines 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }

    # Buffers between the slice's pin and the port, each net with one load
    set net [$bterm getNet]
    set nets {}
    set buffers {}
    set driver NULL
    while {$net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      set driver [$net getFirstOutput]
      if {$loads != 1 || $driver eq "NULL"} {
        set driver NULL
        break
      }
      lappend nets $net
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq $block_master} {
        break
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set driver NULL
        break
      }
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $block_master} {
      continue
    }
    lassign [$driver getAvgXY] found sx sy
    set port [$bterm getBBox]
    set px [expr {([$port xMin] + [$port xMax]) / 2}]
    set py [expr {([$port yMin] + [$port yMax]) / 2}]
    if {(abs($sx - $px) + abs($sy - $py)) / double($dbu) < $scan_line_shortest} {
      continue
    }

    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    $bterm disconnect
    foreach old [lrange $nets 0 end-1] {
      odb::dbNet_destroy $old
    }
    set index [string map {[ _ ] {}} [$bterm getName]]
    set last [repeater_line $net [list $sx $sy] [list $px $py] $scan_line_master $scan_line_step \
      ${index}_line ${index}_line_net]
    $bterm connect $last
    incr lines
  }
  puts "after_tree: $lines scan outputs on lines of repeaters"
}
