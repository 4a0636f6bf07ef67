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

proc after_tree {} {
  global block block_clock_pins clock_buffer balance_radius balance_clock repeater_step line_delay slice_buffer_delay max_wire_length
  set balance_root [lindex $block_clock_pins 1]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints func
  estimate_parasitics -placement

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
    set stages [expr {int($distance / $repeater_step)}]
    set points {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$stage * $repeater_step * $dbu}]
      set run [expr {abs($px - $tx)}]
      if {$along <= $run} {
        lappend points [list [expr {$tx + ($px > $tx ? $along : -$along)}] $ty]
      } else {
        set rest [expr {$along - $run}]
        lappend points [list $px [expr {$ty + ($py > $ty ? $rest : -$rest)}]]
      }
    }
    lappend points [list $px $py]
    set count 0
    foreach point $points {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_${slice}_$count]
      $buffer setLocation {*}[lmap value $point {expr {int($value)}}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clknet_${slice}_$count]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      incr count
    }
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

  # The scan outputs of the east slices cross the whole die to the west
  # edge, and placement left one wire of 274 um on them, which cost about
  # 130 ps. Every long wire of the top gets repeaters here.
  repair_design -max_wire_length $max_wire_length
}
