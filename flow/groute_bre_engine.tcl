# ============================================================================
# groute_bre_engine.tcl
# Options of the engine top's repair on global routes
# ============================================================================

# The settings' repair_timing adds these options in the global route stage.
# Setup repair inside the incremental global route stopped twice at the
# same gcell edge, whose usage had wrapped below zero (GRT-0228), before
# its first report line, with the tree of run r18; the run of r17, on
# another tree, had removed 162 buffers there without it. Buffer removal
# merges two routed nets into one, so setup repair here keeps every buffer.
proc groute_repair_options {args} {
  if {"-setup" in $args} {
    return {-skip_buffer_removal}
  }
  return {}
}

# ----------------------------------------------------------------------------
# Ports and slew after the timing repairs
# ----------------------------------------------------------------------------

# Sign-off of r18 read slew over the limit at 801 pins at SS, up to
# 0.607 ns against 0.32 ns, and the global route stage had left 167 of
# them after its repair:
# - test_mode is held by case analysis, so the placement stage's port
#   buffers pass it by, and the port's own drive reached the eight slices
#   over 140 fF of wire (0.553 ns at the port);
# - setup repair had taken the buffer off some output ports, so that a
#   logic buffer drove net_out_credit_count[1] across the die (88 fF);
# - setup and hold repair resize and add cells without looking at slew
#   again, and the extracted wires of r18 read more than the global
#   route's estimate (the ingress entries' data[34], 34 fF estimated and
#   44 fF extracted, 0.424 ns and 0.607 ns at the flops).
# Before the hold repair, every port whose net does not meet a buffer by
# its pin gets one there, and slew and capacitance are repaired once more
# with a margin for the extraction. On the global routes of r18 the same
# repair at a margin of 20% left 12 of 167 violations, 9 of them on the
# port nets and the tree nets that it does not touch.
set groute_design_margin 30
set groute_port_reach    20.0

proc groute_port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc groute_buffer_ports {} {
  global port_buffer groute_port_reach
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {$name in $clock_ports || [$net getITermCount] == 0} {
      continue
    }
    lassign [groute_port_location $bterm] px py
    # A port is buffered when its net's only cell pin is a buffer's, close
    # by. The tree stage's hold repair puts its delay cells there too (105
    # input ports in r21).
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
      set cell [[lindex $iterms 0] getInst]
      set master [[$cell getMaster] getName]
      lassign [$cell getLocation] ix iy
      set distance [expr {abs([ord::dbu_to_microns $ix] - $px) + abs([ord::dbu_to_microns $iy] - $py)}]
      if {([string match BUF* $master] || [string match HB* $master]) && $distance <= $groute_port_reach} {
        continue
      }
    }
    # The buffer and its new net are named here: unnamed, insert_buffer
    # crashed in naming the new cell (signal 11). It legalizes the buffer
    # with the detailed placer, which has to have been set up by a run of
    # its own first (groute_after_hold).
    set names [list -buffer_name groute_port_buffer_$added -net_name groute_port_net_$added]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [lmap iterm $iterms {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $port_buffer -net [$net getName] {*}$names \
        -load_pins [get_pins [lmap pin $loads {string map {[ \\[ ] \\]} $pin}]] -location [list $px $py]
    } else {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] {*}$names -location [list $px $py]
    }
    puts "groute: port buffer on $name"
    incr added
  }
  puts "groute: $added port buffers added"
}

# An output that the logic holds constant is driven from a tie cell through
# a buffer, across the die for net_out_credit_count[1] in r18, and the
# resizer does not repair a constant net. Such a port gets a tie cell of
# its own beside it, and the buffer that drove it goes if nothing else
# reads it. These cells are made in the database after the resizer's last
# repair (made before it, they left its parasitics inconsistent, EST-0104);
# the stage's detailed placement legalizes them.
proc groute_tie_ports {} {
  set block [ord::get_db_block]
  set tied 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # Back through buffers to a tie cell
    set cell [$driver getInst]
    set tie NULL
    for {set depth 0} {$depth < 4} {incr depth} {
      set master [[$cell getMaster] getName]
      if {[string match TIE* $master]} {
        set tie [$cell getMaster]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set input [[$cell findITerm A] getNet]
      if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
        break
      }
      set cell [[$input getFirstOutput] getInst]
    }
    if {$tie eq "NULL"} {
      continue
    }
    set name [$bterm getName]
    lassign [groute_port_location $bterm] px py
    set own [odb::dbInst_create $block $tie groute_port_tie_$tied]
    $own setLocation [ord::microns_to_dbu $px] [ord::microns_to_dbu $py]
    $own setPlacementStatus PLACED
    set side [odb::dbNet_create $block groute_port_tie_net_$tied]
    $side setSigType SIGNAL
    $bterm disconnect
    $bterm connect $side
    foreach iterm [$own getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $side
      }
    }
    # The old net and its buffers, while nothing else reads them. A tie
    # cell left without a load goes too: r23 kept one, whose net had no
    # parasitics in flat timing.
    set old $net
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set source [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$source getMaster] getName]]} {
        odb::dbInst_destroy $source
        odb::dbNet_destroy $old
        break
      }
      if {![string match BUF* [[$source getMaster] getName]]} {
        break
      }
      set next [[$source findITerm A] getNet]
      odb::dbInst_destroy $source
      odb::dbNet_destroy $old
      set old $next
    }
    puts "groute: tie cell beside $name"
    incr tied
  }
  puts "groute: $tied outputs tied beside their ports"
  if {$tied} {
    global_connect
  }
}

# Ahead of the setup repair, the detailed placer legalizes the first slew
# repair's cells, which also sets it up for the port buffers' insertion,
# and slew and capacitance are repaired with a margin. The functional mode
# holds test_mode at 0 by case analysis, and the resizer does not repair a
# constant net, so the case is lifted for that repair alone; the port
# reached the eight slices over 140 fF of wire in r18. Run after the setup
# repair, as up to r31, this repair added 825 buffers on 698 nets, and the
# closed route read -143.7 ps at SS where the setup repair had left
# -86.7 ps, so setup and hold repair now see its buffers.

# The slices' timing models carry no slew limit on their input pins, so a
# wire into a slice is repaired against nothing: in r44 a BUFx4 drove
# u_slice7/access_wdata[34] over 57.4 fF, with 588 ps of slew at the pin
# and 193 ps of wire on the worst setup path (-24.7 ps at SS). Two trials
# at this repair, the cells' slew limit set on the whole design and a
# wire length bound of 250 um, were stopped after 5 and 9 minutes at the
# repair's first progress line, taken then for a stall. The repair without
# either then showed that line for as long, and the stage's repairs ended
# about 14 minutes in (r45), so the trials were stopped too soon, and the
# slice pins' slew stays open here.
proc groute_before_hold {} {
  global groute_design_margin
  detailed_placement
  groute_buffer_ports
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $groute_design_margin -cap_margin $groute_design_margin
  set_case_analysis 0 [get_ports test_mode]
}

# Hold met inside the incremental route of r18 (+0.026 ps) and read
# -21.1 ps at FF once that route had closed, and slew read worse there too
# (r19: 62 violations where the repair ahead of the hold repair had left 9).
# Runs r19 to r23 therefore repaired slew and hold a second time in a
# second incremental route. In r28 that second slew repair had printed no
# line after 30 minutes and the run was stopped, so the second round is no
# longer made: the route is closed here, and the stage reports what slew
# and hold still miss on it, with the time of each step, for the record.
# What remains goes to the routed stages' threshold swaps and to sign-off.
proc groute_after_hold {} {
  groute_tie_ports
  hold_cells_at_block_outputs
  detailed_placement
  puts "groute: closing the incremental route at [clock format [clock seconds] -format %T]"
  global_route -end_incremental
  puts "groute: route closed at [clock format [clock seconds] -format %T]"
  set ::groute_route_closed 1
  estimate_parasitics -global_routing
  puts "groute: slew violations on the closed route: [sta::max_slew_violation_count]"
  puts "groute: capacitance violations on the closed route: [sta::max_capacitance_violation_count]"

  # The stage closes an incremental route after the hold repair, and
  # closing one that is not open crashed the router (signal 11 in
  # endIncremental, r31), so an empty one is opened for it.
  global_route -start_incremental
}

# After the route has closed, the stage (groute.tcl) repairs slew and
# capacitance once more on the routes as they stand. At the top that repair
# ran without a margin: in r45 it found 27 slew violations and buffered
# them, and sign-off still read 42 pins over 0.32 ns at SS, up to 0.461 ns:
# the inputs of the delay cells at the slices' outputs and of the landing
# registers, 140 um of routed wire (40.6 fF) from a slice's output pin,
# and the SE pin of u_lsu_port.lsu_rsp_rdata[141], 100 um from its
# scan enable buffer. That last repair now takes the same margin as the one
# ahead of the hold repair.
#
# That repair's buffers came after the hold repair, and in r47 they left
# hold at FF 25.7 ps short on the closed route, on scan inputs of the
# landing registers fed from a landing register of another gated clock
# (u_lsu_port.g_landing[6].data[48] to g_landing[4].data[223]), where the
# hold repair had left +0.6 ps; routed, the ECO stage's threshold swaps
# took it only to -15.4 ps. Hold is therefore repaired once more after
# that repair, inside the same incremental route, with a margin of
# groute_final_hold_margin for the routed wires.
set groute_final_hold_margin 10.0

if {[info commands repair_design] ne "" && [info commands resizer_repair_design] eq ""} {
  rename repair_design resizer_repair_design
  proc repair_design {args} {
    set closed [expr {[info exists ::groute_route_closed] && [string match *groute.tcl [info script]]}]
    if {$closed} {
      lappend args -slew_margin $::groute_design_margin -cap_margin $::groute_design_margin
    }
    uplevel 1 [list resizer_repair_design {*}$args]
    if {$closed} {
      puts "groute: hold repaired again after the last slew repair at [clock format [clock seconds] -format %T]"
      uplevel 1 [list hold_repair -hold -hold_margin $::groute_final_hold_margin -max_buffer_percent 60]
      puts "groute: hold repair done at [clock format [clock seconds] -format %T]"
    }
  }
}

# ----------------------------------------------------------------------------
# Delay cells with several loads
# ----------------------------------------------------------------------------

# This replaces the settings' first version, which copied every delay cell
# with several loads and put each copy beside its load: at the tree stage
# of r28 its 371 copies piled into the ingress entries' rows, and the
# detailed placer found no site for six of their flops (DPL-0036). Only
# cells on a path with less than split_setup_slack of setup slack are
# copied now, and each copy starts on the original's site.
set split_setup_slack 100.0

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
    set slack [get_property [get_pins "[$inst getName]/Y"] slack_max]
    if {![string is double -strict $slack] || $slack >= $::split_setup_slack} {
      continue
    }
    incr cells
    lassign [$inst getLocation] x y
    foreach iterm [lrange $loads 1 end] {
      set copy [odb::dbInst_create $block $master [$inst getName]_load$copies]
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
  puts "split_hold_cells: $copies copies for $cells delay cells with several loads and setup slack under $::split_setup_slack ps"
}

# ----------------------------------------------------------------------------
# Delay cells at the loads of the slices' outputs
# ----------------------------------------------------------------------------

# The slices' outputs reach the LSU port's landing registers over a wire and
# nothing else. In r44 hold on them read +11.6 ps at FF on global routes
# (u_slice2/response_data[68] to u_lsu_port.g_landing[2].data[68]) and
# -31.4 ps routed, on 411 endpoints: the routed spine brought the slice's
# clock pin 27 ps sooner than the global route estimate did, and the
# landing leaf came 16 ps later. The resizer's hold repair inside the
# incremental route runs without a margin, and left these paths alone.
# Each endpoint fed from a slice output with less than
# block_output_hold_margin of hold slack gets a delay cell at its pin,
# sized up while hold is short, and kept only where its setup slack stays
# at block_output_setup_guard or more. One HB4 gained 10.5 ps at FF on
# r44's global routes, since the slice's output then drives a smaller
# load, so up to block_output_hold_depth cells stand in series.
set block_output_hold_margin  50.0
set block_output_setup_guard  40.0
set block_output_hold_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set block_output_hold_depth   3

proc hold_cells_at_block_outputs {} {
  global block_output_hold_margin block_output_setup_guard block_output_hold_cells block_output_hold_depth
  set block [ord::get_db_block]
  set outputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set paths [find_timing_paths -path_delay min -through $outputs -slack_max $block_output_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set ends {}
  foreach path $paths {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set ends [lsort -unique $ends]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  set added 0
  set short 0
  set worst_before 1e30
  foreach end $ends {
    set pin [get_pins $end]
    set worst_before [expr {min($worst_before, [get_property $pin slack_min])}]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    for {set depth 0} {$depth < $block_output_hold_depth && [get_property $pin slack_min] < $block_output_hold_margin} {incr depth} {
      set net [$iterm getNet]
      set name hold_block_output_$added
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $block_output_hold_cells 0]] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set inserted [odb::dbNet_create $block ${name}_net]
      [$inst findITerm A] connect $net
      $iterm connect $inserted
      [$inst findITerm Y] connect $inserted
      set size 0
      while {[get_property $pin slack_min] < $block_output_hold_margin && $size + 1 < [llength $block_output_hold_cells]} {
        incr size
        replace_cell [get_cells $name] [lindex $block_output_hold_cells $size]
        if {[get_property $pin slack_max] < $block_output_setup_guard} {
          incr size -1
          replace_cell [get_cells $name] [lindex $block_output_hold_cells $size]
          break
        }
      }
      if {[get_property $pin slack_max] < $block_output_setup_guard} {
        # Even the smallest cell costs too much setup: the pin goes back.
        $iterm connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $inserted
        break
      }
      incr added
    }
    if {[get_property $pin slack_min] < $block_output_hold_margin} {
      incr short
    }
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  global_connect
  set worst_after 1e30
  foreach end $ends {
    set worst_after [expr {min($worst_after, [get_property [get_pins $end] slack_min])}]
  }
  puts [format "hold_cells_at_block_outputs: %d endpoints under %.1f ps (worst %.1f ps), %d delay cells, %d still under (worst %.1f ps)" \
    [llength $ends] $block_output_hold_margin $worst_before $added $short $worst_after]
}
