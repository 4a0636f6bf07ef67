# ============================================================================
# cts_bre_engine.tcl
# Steps of the engine top around its clock tree
# ============================================================================

# The builder puts hardened blocks on a macro tree of its own and balances
# it only on average, so that the slices were clocked up to 400 ps away
# from the top registers that talk to them (r13). Here the slices' clock
# pins leave the clock net before the tree is built, and the builder makes
# the top registers' tree alone. Afterwards the slices get a symmetric tree
# of their own from the spine's centre, and the side that is early, the
# slices or the top's registers, is delayed at its root.

# The slices' clock
set balance_clock   core_clk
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

# ----------------------------------------------------------------------------
# Spine tree of the slices
# ----------------------------------------------------------------------------

# The clock port stands on the west edge. A trunk of strong repeaters takes
# the clock along the spine to its centre, and from there a symmetric tree
# drives the eight slice clock pins: it halves the pin columns at each
# level, runs along the spine's middle to each column and then across to
# the north and south pins, so every pin sits behind the same number of
# buffers and the same length of wire. With lines from taps of the register
# tree instead, the east slices arrived 107 and 116 ps late (r23). The
# trunk and tree are built ahead of the calibration, so that they carry
# their global-route delay. Their buffers are SLVT, about 6 ps faster a
# stage at SS.
set spine_master BUFx16f_ASAP7_75t_SL
set spine_step   150.0
set spine_span   80.0
set spine_count  0
set spine_pins   {}

proc spine_buffer {net x y} {
  global block spine_master spine_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spine_master] clkbuf_spine_$spine_count]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block clknet_spine_$spine_count]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  incr spine_count
  return $out
}

# A branch from a node to a point: repeaters at equal steps, so that
# branches of equal length get equal stages
proc spine_branch {net from to} {
  global spine_span
  lassign $from fx fy
  lassign $to tx ty
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length [expr {(abs($tx - $fx) + abs($ty - $fy)) / double($dbu)}]
  if {$length < 1.0} {
    return $net
  }
  set stages [expr {int(ceil($length / $spine_span))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set along [expr {$share * (abs($tx - $fx) + abs($ty - $fy))}]
    set run [expr {abs($tx - $fx)}]
    if {$along <= $run} {
      set point [list [expr {$fx + ($tx > $fx ? $along : -$along)}] $fy]
    } else {
      set point [list $tx [expr {$fy + ($ty > $fy ? $along - $run : $run - $along)}]]
    }
    set net [spine_buffer $net {*}$point]
  }
  return $net
}

# Node over a list of pin columns {x {iterm y} ...}, sorted west to east
proc spine_node {net node_x node_y columns} {
  global spine_pins
  if {[llength $columns] == 1} {
    lassign [lindex $columns 0] x pins
    set column_net [spine_branch $net [list $node_x $node_y] [list $x $node_y]]
    foreach {iterm y} $pins {
      $iterm connect [spine_branch $column_net [list $x $node_y] [list $x $y]]
      lappend spine_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set xs [lmap column $part {lindex $column 0}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    spine_node [spine_branch $net [list $node_x $node_y] [list $x $node_y]] $x $node_y $part
  }
}

proc spine_tree {root} {
  global block block_clock_pins spine_master spine_step spine_count
  set net $root
  while {[$net getFirstOutput] ne "NULL"} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]

  # Pin columns, and the spine's centre between the outer columns and the
  # two rows of pins
  set columns [dict create]
  set ys {}
  foreach {iterm old} $block_clock_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x $iterm $y
    lappend ys $y
  }
  set columns [lsort -integer -index 0 [lmap x [dict keys $columns] {list $x [dict get $columns $x]}]]
  set count [llength $columns]
  if {$count & ($count - 1)} {
    error "spine_tree: $count slice pin columns, not a power of two"
  }
  set center_x [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2.0}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

  # Trunk from the port to the centre. The first buffer stands at the port,
  # so that the root wire carries only its input.
  set trunk [spine_buffer $net $px $py]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stages [expr {int(ceil((abs($center_x - $px) + abs($center_y - $py)) / double($dbu) / $spine_step))}]
  set from [list $px $py]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {$px + $share * ($center_x - $px)}]
    set y [expr {$py + $share * ($center_y - $py)}]
    set trunk [spine_buffer $trunk $x $y]
  }
  set hub $trunk
  spine_node $hub $center_x $center_y $columns

  global_connect
  detailed_placement
  puts [format "spine_tree: %d buffers, centre at %.1f %.1f um, trunk of %d from the port" \
    $spine_count [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] [expr {$stages + 1}]]
  return $hub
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

# ----------------------------------------------------------------------------
# Port register balance
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of all the top's registers,
# with no hold delay outside, so a port register clocked late needs the
# difference as hold delay on its input, out of the input's setup budget.
# The builder balanced the port registers' gated branches coarsely: on
# r24's tree the LSU port's entries came 40 to 85 ps after that mean, behind
# five delay buffers ahead of their gates, and its response registers 50 to
# 120 ps before it (206 ps of spread on global routes). Each port's
# registers are brought into one window here. A late branch takes its clock
# from higher up its chain of buffers, and an early leaf gets a buffer ahead
# of its leaf buffer.

# Ports and their clocks. Their registers are found as
# checks/port_registers.tcl finds them.
set port_groups {
  net_in_  core_clk
  net_out_ core_clk
  lsu_     core_clk
  ahb_     fabric_clk
}
# Window of the port registers' arrivals around the clock's mean, ps. It
# sits early, because an early input register costs setup budget, which
# the ports have to spare, and a late one costs hold delay cells.
set port_early  35.0
set port_late   10.0
set port_rounds 5
# Delay of one buffer ahead of a leaf buffer, ps
set port_buffer_delay 25.0
set port_delay_count 0

proc port_registers {prefix} {
  set inputs  [get_ports -quiet "${prefix}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set registers {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst isCore] && [$inst findITerm CLK] ne "NULL" && [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return [sort_by_name $registers]
}

# Database objects sorted by name. A handle's text is its address, which
# differs from run to run, so a list sorted on the handles themselves came
# out in another order each time, and the balance's moves with it.
proc sort_by_name {objects} {
  set named {}
  foreach object $objects {
    dict set named [$object getName] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc register_arrival {inst} {
  clock_arrival [$inst getName]/CLK
}

proc mean_register_arrival {clock} {
  global block
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Clock input of the cell that drives a net
proc clock_source {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# The clock gate above a net, or the root
proc clock_domain {net} {
  while {[set input [clock_source $net]] ne "NULL"} {
    if {[string match ICG* [[[$input getInst] getMaster] getName]]} {
      return [[$input getInst] getName]
    }
    set net [$input getNet]
  }
  return root
}

proc spread_report {label} {
  global port_groups port_members
  foreach {prefix clock} $port_groups {
    set arrivals [lmap inst [dict get $port_members $prefix] {register_arrival $inst}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "balance_ports: %s %-8s %4d registers, %.1f to %.1f ps, spread %.1f ps" \
      $label $prefix [llength $arrivals] $low $high [expr {$high - $low}]]
  }
}

# A line of clock buffers from a net to a point: one beside the net's
# driver, then repeaters. Returns the net that reaches the point.
set port_line_step 100.0
proc clock_line {net to prefix} {
  global block clock_buffer port_line_step
  set from [[[$net getFirstOutput] getInst] getLocation]
  set first [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${prefix}_head]
  $first setLocation {*}$from
  $first setPlacementStatus PLACED
  [$first findITerm A] connect $net
  set head [odb::dbNet_create $block ${prefix}_head_net]
  $head setSigType CLOCK
  [$first findITerm Y] connect $head
  return [repeater_line $head $from $to $clock_buffer $port_line_step ${prefix}_buf ${prefix}_net]
}

# Takes a line out again, back to the net it started from
proc remove_line {last source} {
  while {$last ne $source} {
    set inst [[$last getFirstOutput] getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $last
    set last $next
  }
}

# How far a group of registers lies outside a window, ps: the late end
# past its close plus the early end ahead of its open
proc window_miss {members low high} {
  set arrivals [lmap inst $members {register_arrival $inst}]
  return [expr {max(0.0, [tcl::mathfunc::max {*}$arrivals] - $high) + max(0.0, $low - [tcl::mathfunc::min {*}$arrivals])}]
}

proc balance_ports {} {
  global block clock_buffer port_buffer_delay port_groups port_early port_late port_rounds port_members port_delay_count
  set port_members {}
  foreach {prefix clock} $port_groups {
    dict set port_members $prefix [port_registers $prefix]
  }
  spread_report before

  # Windows, and the port registers under each gate (or free leaf buffer)
  # and on each leaf
  set windows {}
  foreach {prefix clock} $port_groups {
    if {![dict exists $windows $clock]} {
      set mean [mean_register_arrival $clock]
      dict set windows $clock [list [expr {$mean - $port_early}] [expr {$mean + $port_late}]]
      puts [format "balance_ports: %s registers' mean %.1f ps, window %.1f to %.1f ps" \
        $clock $mean {*}[dict get $windows $clock]]
    }
  }
  set branches {}
  set leaves {}
  foreach {prefix clock} $port_groups {
    foreach inst [dict get $port_members $prefix] {
      set leaf [[$inst findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $inst
      dict set leaf_window [$leaf getName] [dict get $windows $clock]
      set domain [clock_domain $leaf]
      if {$domain eq "root"} {
        set domain [[[$leaf getFirstOutput] getInst] getName]
      }
      dict lappend branches $domain $inst
      dict set branch_window $domain [dict get $windows $clock]
    }
  }

  # Late branches: the clock input of the gate, or of the leaf buffer for
  # registers on the free tree, moves up its chain of buffers by about the
  # branch's lateness. The arrival at a node higher up leaves out the wire
  # from there to the branch, which can cost more than the move gains:
  # clkbuf_leaf_63 went from 109.3 to 228.4 ps late that way (r40). So
  # each move is timed on its new wire, and a move that leaves the branch
  # no nearer its window is undone and the branch is left as it was.
  set kept_out {}
  for {set round 0} {$round < 3} {incr round} {
    set moved 0
    dict for {name members} $branches {
      if {[dict exists $kept_out $name]} {
        continue
      }
      lassign [dict get $branch_window $name] low high
      set miss_before [window_miss $members $low $high]
      set late [expr {[tcl::mathfunc::max {*}[lmap inst $members {register_arrival $inst}]] - $high}]
      if {$late <= 0} {
        continue
      }
      set cell [$block findInst $name]
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [clock_source [$iterm getNet]]
        }
      }
      set here [clock_arrival $name/[[$input getMTerm] getName]]
      set best NULL
      set best_miss 1e30
      set net [$input getNet]
      while {[set source [clock_source $net]] ne "NULL"} {
        set net [$source getNet]
        set gain [expr {$here - [clock_arrival [[$source getInst] getName]/[[$source getMTerm] getName]]}]
        if {abs($gain - $late) < $best_miss} {
          set best_miss [expr {abs($gain - $late)}]
          set best $net
        }
        if {$gain >= $late} {
          break
        }
      }
      if {$best eq "NULL"} {
        continue
      }
      set old [$input getNet]
      $input connect $best
      estimate_parasitics -placement
      set miss_after [window_miss $members $low $high]
      if {$miss_after >= $miss_before} {
        $input connect $old
        estimate_parasitics -placement
        dict set kept_out $name 1
        puts [format "balance_ports: %s %.1f ps late, a clock from %s misses by %.1f ps against %.1f ps, undone" \
          $name $late [$best getName] $miss_after $miss_before]
        continue
      }
      # Buffers left without a load
      while {$old ne "NULL" && [$old getITermCount] == 1 && [llength [$old getBTerms]] == 0} {
        set source [clock_source $old]
        set inst [[$old getFirstOutput] getInst]
        set next [expr {$source eq "NULL" ? "NULL" : [$source getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
      }
      puts [format "balance_ports: %s %.1f ps late, clock from %s, window miss %.1f to %.1f ps" \
        $name $late [$best getName] $miss_before $miss_after]
      incr moved
    }
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
  }

  # A branch still late takes its clock by a line of clock buffers of its
  # own, from a node higher up its chain: a buffer beside that node's
  # driver, so that the trunk carries one buffer input and not the
  # branch's wire, then a repeater every port_line_step um to the branch.
  # After the moves above, r43's response synchronizer of lsu_rsp_valid
  # (one register on clkbuf_leaf_63) still came 205 ps after the mean and
  # missed the output budget by 34.9 ps. Up to five nodes are tried, each
  # timed on its new wires, and the one nearest the window is kept if it
  # beats the branch as it stands.
  set line_count 0
  dict for {name members} $branches {
    lassign [dict get $branch_window $name] low high
    set miss_before [window_miss $members $low $high]
    set late [expr {[tcl::mathfunc::max {*}[lmap inst $members {register_arrival $inst}]] - $high}]
    if {$late <= 0} {
      continue
    }
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      continue
    }
    set input NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [clock_source [$iterm getNet]]
      }
    }
    if {$input eq "NULL"} {
      continue
    }
    set to [[$input getInst] getLocation]
    set old [$input getNet]
    set net $old
    set best NULL
    set best_miss $miss_before
    set tries 0
    while {$tries < 5 && [set source [clock_source $net]] ne "NULL"} {
      set net [$source getNet]
      # The clock port's own net has no cell to stand a line's head beside
      if {[$net getFirstOutput] eq "NULL"} {
        break
      }
      incr tries
      set last [clock_line $net $to line_$line_count]
      incr line_count
      $input connect $last
      estimate_parasitics -placement
      set miss [window_miss $members $low $high]
      $input connect $old
      remove_line $last $net
      if {$miss < $best_miss} {
        set best_miss $miss
        set best $net
      }
    }
    if {$best eq "NULL"} {
      estimate_parasitics -placement
      puts [format "balance_ports: %s %.1f ps late, no line from %d nodes does better" $name $late $tries]
      continue
    }
    set last [clock_line $best $to line_$line_count]
    incr line_count
    $input connect $last
    while {$old ne "NULL" && [$old getITermCount] == 1 && [llength [$old getBTerms]] == 0} {
      set source [clock_source $old]
      set inst [[$old getFirstOutput] getInst]
      set next [expr {$source eq "NULL" ? "NULL" : [$source getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      set old $next
    }
    estimate_parasitics -placement
    puts [format "balance_ports: %s %.1f ps late, a line from %s, window miss %.1f to %.1f ps" \
      $name $late [$best getName] $miss_before [window_miss $members $low $high]]
  }

  # Early leaves: a buffer ahead of the leaf buffer, while the whole leaf
  # stays inside the window
  set settled {}
  for {set round 0} {$round < $port_rounds} {incr round} {
    set added {}
    dict for {name members} $leaves {
      lassign [dict get $leaf_window $name] low high
      set arrivals [lmap inst $members {register_arrival $inst}]
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      set leaf [$block findNet $name]
      if {$leaf eq "NULL"} {
        continue
      }
      set input [clock_source $leaf]
      if {$first >= $low || [dict exists $settled $name] || $input eq "NULL" || ![string match BUF* [[[$input getInst] getMaster] getName]]} {
        continue
      }
      if {$low - $first < 0.4 * $port_buffer_delay || $last + $port_buffer_delay > $high + 0.4 * $port_buffer_delay} {
        continue
      }
      lassign [[$input getInst] getLocation] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] port_delay_$port_delay_count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block port_delay_net_$port_delay_count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      $input connect $net
      [$buffer findITerm Y] connect $net
      incr port_delay_count
      lappend added [list $name $buffer $net $first]
    }
    if {![llength $added]} {
      break
    }
    estimate_parasitics -placement

    # The calibrated tree makes a buffer's delay vary by leaf. One that took
    # its leaf past the window's end comes out again, and the others' delay
    # is the estimate for the next round.
    set delays {}
    set removed 0
    foreach item $added {
      lassign $item name buffer net first
      lassign [dict get $leaf_window $name] low high
      set arrivals [lmap inst [dict get $leaves $name] {register_arrival $inst}]
      if {[tcl::mathfunc::max {*}$arrivals] > $high} {
        set source [[$buffer findITerm A] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $source
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        dict set settled $name 1
        incr removed
      } else {
        lappend delays [expr {[tcl::mathfunc::min {*}$arrivals] - $first}]
      }
    }
    if {$removed} {
      estimate_parasitics -placement
    }
    if {[llength $delays]} {
      set port_buffer_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    }
    puts [format "balance_ports: round %d, %d leaf delay buffers, %d taken out, %.1f ps each" \
      $round [expr {[llength $added] - $removed}] $removed $port_buffer_delay]
  }
  spread_report after
  dict for {name members} $branches {
    set arrivals [lmap inst $members {register_arrival $inst}]
    puts [format "balance_ports: %s %d registers, %.1f to %.1f ps" $name [llength $members] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# ----------------------------------------------------------------------------
# Slices against the top's registers
# ----------------------------------------------------------------------------

# A slice's port registers sit the slice's insertion delay (its slow
# model) after its clock pin, and should meet the top's registers' mean.
# Whichever side is early gets buffers in series at its root: at the
# spine's centre for the slices, beside the port for the top's own tree.
set align_rounds 4
set align_buffer_delay 25.0

proc series_buffer {net x y name} {
  global block spine_master
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spine_master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
}

proc align_slices {hub insertion} {
  global block block_clock_pins spine_pins balance_clock align_rounds align_buffer_delay
  set port_net [lindex $block_clock_pins 1]
  set trunk_start [[lindex [lmap iterm [$port_net getITerms] {expr {[string match clkbuf_spine_* [[$iterm getInst] getName]] ? $iterm : [continue]}}] 0] getInst]
  lassign [$trunk_start getLocation] port_x port_y
  set count 0
  for {set round 0} {$round <= $align_rounds} {incr round} {
    set top [mean_register_arrival $balance_clock]
    set pins [lmap pin $spine_pins {clock_arrival $pin}]
    set slices [expr {[tcl::mathop::+ {*}$pins] / double([llength $pins]) + $insertion}]
    set offset [expr {$top - $slices}]
    puts [format "align_slices: round %d, top registers %.1f ps, slice registers %.1f ps (pins %.1f to %.1f ps)" \
      $round $top $slices [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
    set buffers [expr {int(round(abs($offset) / $align_buffer_delay))}]
    if {$round == $align_rounds || !$buffers} {
      break
    }
    if {$offset > 0} {
      set driver [[$hub getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      for {set index 0} {$index < $buffers} {incr index} {
        series_buffer $hub $x $y clkbuf_align_slices_$count
        incr count
      }
    } else {
      # The top's tree: every load of the port's net but the spine trunk
      set x $port_x
      set y $port_y
      for {set index 0} {$index < $buffers} {incr index} {
        set loads [lmap iterm [$port_net getITerms] {expr {[$iterm getInst] ne $trunk_start && [$iterm isInputSignal] ? $iterm : [continue]}}]
        set net [odb::dbNet_create $block clknet_align_top_$count]
        $net setSigType CLOCK
        foreach iterm $loads {
          $iterm connect $net
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::spine_master] clkbuf_align_top_$count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        set port_net $net
        set trunk_start NULL
        incr count
      }
      # Later rounds delay the chain's end, behind which the tree now hangs
      set port_net [$block findNet clknet_align_top_[expr {$count - 1}]]
      set trunk_start NULL
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set after_pins [lmap pin $spine_pins {clock_arrival $pin}]
    set moved [expr {abs(([mean_register_arrival $balance_clock] - $top) - ([tcl::mathop::+ {*}$after_pins] / double([llength $after_pins]) + $insertion - $slices))}]
    set align_buffer_delay [expr {max(5.0, $moved / $buffers)}]
  }
}

proc after_tree {} {
  global block block_clock_pins spine_pins max_wire_length
  set balance_root [lindex $block_clock_pins 1]
  set hub [spine_tree $balance_root]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints func
  calibrate_tree
  balance_ports

  set insertion [block_insertion]
  puts [format "after_tree: slice insertion delay %.1f ps (slow model)" $insertion]
  align_slices $hub $insertion

  estimate_parasitics -placement
  foreach pin $spine_pins {
    puts [format "after_tree: %s arrives at %.1f ps" $pin [clock_arrival $pin]]
  }

  scan_out_lines
  scan_enable_tree
  estimate_parasitics -placement

  # Every other long wire of the top gets repeaters here.
  repair_design -max_wire_length $max_wire_length

  estimate_parasitics -placement
  split_slow_clock_loads
}

# Clock pins' slew
# Sign-off of r44 read up to 250.6 ps of clock slew at TT against 60 ps at
# 45 pins: slice_reset_n[3] and [4] hung on level-3 nets of the register
# tree (clknet_3_7_0, clknet_3_0_0; 157.5 and 170.5 ps at SS on this
# stage's estimate), and 43 landing registers on six leaves of their gated
# trees, which read under 55 ps here and 80 to 100 ps at SS once routed.
# r45 gave every clock net whose register or gate pins saw more than
# clock_split_slew here a copy of its driver for those pins; the level-3
# nets were then met, and 43 landing pins still read up to 162.4 ps at TT.
# Their leaves are routed on M2 to M4, not on the clock layers: the leaf of
# u_lsu_port.g_landing[4].data[32] (a BUFx12 and 16 flops along 60 um of
# one row) carried 45 um of M2, 44 um of M3 and 46 um of M4, 4.8 kohm in
# r45's extraction, where this stage's estimate counts the leaf's Steiner
# length on M5 (19 ohm/um). The slews are therefore judged here with the
# clock wires at the lower layers' mean (clock_split_layers), and the slow
# pins of a net are grouped so that no group spans more than
# clock_split_span in either direction; each group gets a copy of the
# driver at its centre, fed from the driver's input, so that its pins stay
# at the same depth of the tree on a shorter wire.
set clock_split_slew   40.0
set clock_split_layers {M2 M3}
set clock_split_span   20.0

# Even on the lower layers' mean, r47's worst leaf (u_lsu_port.g_landing[4],
# 16 flops along 60 um) read under clock_split_slew here and 165.4 ps at TT
# once routed, at twice its span. A leaf of cells whose pins span more than
# clock_split_wide in either direction is therefore split whatever its
# estimate. Nets that reach a slice are left alone, to keep the spine.
set clock_split_wide   30.0

# Groups of pins, each within span um in x and y, taken in order of x
proc split_groups {iterms span} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  set groups {}
  foreach point [lsort -real -index 0 $points] {
    lassign $point x y iterm
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] x0 x1 y0 y1 members
      set nx0 [expr {min($x0, $x)}]
      set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
        lset groups $i [list $nx0 $nx1 $ny0 $ny1 [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $x $y $y [list $iterm]]
    }
  }
  return [lmap group $groups {lindex $group 4}]
}

proc split_slow_clock_loads {} {
  global block clock_split_slew clock_split_layers clock_split_span clock_split_wide clock_rc_layer
  set_wire_rc -clock -layers $clock_split_layers
  estimate_parasitics -placement
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set count 0
  set pins 0
  set wide 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source_inst [$driver getInst]
    set master [$source_inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set source [[$source_inst findITerm A] getNet]
    if {$source eq "NULL"} {
      continue
    }
    set slow {}
    set worst 0.0
    set loads {}
    set block_load 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
      lappend loads $iterm
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $clock_split_slew} {
        lappend slow $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {!$block_load && [llength $loads] > 1} {
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set span [ord::dbu_to_microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
      if {$span > $clock_split_wide} {
        set slow $loads
        incr wide
        puts [format "split_slow_clock_loads: %s spans %.1f um over %d pins" [$net getName] $span [llength $loads]]
      }
    }
    if {![llength $slow]} {
      continue
    }
    foreach group [split_groups $slow $clock_split_span] {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name clkbuf_split_$count
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
      $copy setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$copy findITerm A] connect $source
      [$copy findITerm Y] connect $out
      foreach iterm $group {
        $iterm connect $out
      }
      puts [format "split_slow_clock_loads: %s takes %d pins of %s" $name [llength $group] [$net getName]]
      incr count
    }
    puts [format "split_slow_clock_loads: %s had %d pins over, up to %.1f ps" [$net getName] [llength $slow] $worst]
    incr pins [llength $slow]
  }
  # A driver whose pins all went to copies drives nothing, and a buffer
  # whose only load was such a driver follows it. r45 kept two (the leaf
  # buffer of u_lsu_port.g_landing[7] and a wire-length buffer ahead of
  # slice_reset_n), which flat timing reported as nets without parasitics.
  set removed 0
  for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
        continue
      }
      set loads [llength [$out getBTerms]]
      foreach iterm [$out getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set changed 1
    }
  }
  global_connect
  set_wire_rc -clock -layer $clock_rc_layer
  estimate_parasitics -placement
  puts "split_slow_clock_loads: $count copies for $pins pins over $clock_split_slew ps with clock wires on $clock_split_layers or on $wide nets wider than $clock_split_wide um, $removed buffers left without loads removed"
}

# The scan enable
# Flat timing of r45 read -166.8 ps at SS on the scan enable against its
# 5 ns bound: placement's repair had hung the top's thousands of SE pins on
# one chain of 45 buffers, each driving about 28 pins and the next buffer
# (3.4 ns from the port's buffer to the last slice pin), and the slices'
# own chain took 1.4 ns more. At the top, every buffer behind the port's
# buffer is taken off here, and the pins get a tree: groups of at most
# scan_tree_fanout pins spanning at most scan_tree_span um, each behind a
# buffer at its centre, then groups of those buffers over twice the span,
# up to the port's buffer. The long wires between levels get repeaters
# from the repair that follows.
set scan_tree_master BUFx12f_ASAP7_75t_R
set scan_tree_fanout 24
set scan_tree_span   30.0

proc scan_tree_groups {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $dx <= $span && $dy <= $span} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [scan_tree_groups [lrange $sorted $half end] $limit $span]]
}

proc scan_enable_tree {} {
  global block scan_tree_master scan_tree_fanout scan_tree_span
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "scan_enable_tree: no scan_en port"
  }
  # The port's own buffer stays, as the root of the tree.
  set port_net [$port getNet]
  set root_buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$root_buffer eq "NULL" || [llength [$port_net getITerms]] != 1} {
    error "scan_enable_tree: scan_en has no port buffer of its own"
  }
  set root [[$root_buffer findITerm Y] getNet]

  # Buffers behind the root, and the pins that they reach
  set buffers {}
  set pins {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
    if {[llength [$net getBTerms]] && $net ne $root} {
      error "scan_enable_tree: [$net getName] reaches a port"
    }
  }

  set master [[ord::get_db] findMaster $scan_tree_master]
  set items {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend items [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  set span $scan_tree_span
  set count 0
  set levels 0
  while {[llength $items] > $scan_tree_fanout} {
    set next {}
    foreach group [scan_tree_groups $items $scan_tree_fanout $span] {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [odb::dbInst_create $block $master scan_en_tree_$count]
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block scan_en_tree_net_$count]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set items $next
    set span [expr {2.0 * $span}]
    incr levels
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  global_connect
  puts "scan_enable_tree: [llength $pins] pins on $count buffers in $levels levels, [llength $buffers] buffers taken off"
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
