# ============================================================================
# eco_patch.tcl
# The top's last repairs on the routed database: cells added or resized,
# then an incremental route
# ============================================================================

# The ECO stage's swaps (eco.tcl, eco_apply.tcl) keep every wire as routed,
# and so cannot mend what needs a new or larger cell. On r50 five kinds of
# miss were left, each at a handful of pins:
#
#   hold at FF and TT   an LSU input register clocked late, fed straight
#                       from its port's input buffer, which is of the
#                       slowest flavour already
#   port skew           the ingress's core reset synchronizer clocked early
#                       at SS, and LSU response registers clocked late at
#                       FF behind a delay buffer of the tree stage's
#                       balance
#   clock slew          slice_reset_n[2], which hangs on a wire repeater of
#                       the tree stage together with a leaf 88 um away
#   slew                long wires into slice inputs, out of slice outputs
#                       and between placement's buffers
#   setup               lsu_rsp_valid, met by 1.0 ps in sign-off and
#                       missed by 42.3 ps in flat timing
#
# and two more that the stage's view does not show:
#
#   port spread         the AHB port's reset synchronizer, clocked 73 ps
#                       ahead of the port's other registers at SS, which
#                       the tree stage's balance never moved
#   flat hold           LSU input registers that meet hold in the view and
#                       miss it in flat timing, where the port budgets
#                       count from a mean that takes in the slices'
#                       registers (flat_hold.tcl)
#
# This session chooses each repair on the routed extraction
# (eco_swapped.spef). A new cell's own delay at each corner is read from
# the session's timing once it stands, and the repair is kept only where
# the slacks that it spends were there before, at both corners. Wires that
# a repair changes are not timed here: their parasitics are those of the
# routed net, or none for a new net. New and resized cells are then
# legalized with every other cell locked, and their nets routed again
# incrementally. The result is extracted and timed as the ECO stage's
# output by eco_patch_timing.tcl, in a session of its own.

source flow/open.tcl
source flow/corners.tcl

# The patch runs in rounds. The first (the defaults) starts from the
# swaps, with flat timing's hold of the swapped top, and makes every kind
# of repair. Its route lays the nets that it touches again, which moves
# the timing of their other loads. So each later round starts from the
# last one's routed and extracted result (PATCH_INPUT), with flat timing's
# hold of that result (PATCH_FLAT), and checks and repairs hold, slew and
# setup at every corner again (PATCH_PARTS); its cells are named apart
# (PATCH_TAG). A round that adds and resizes nothing routes nothing, and
# ends the rounds (mk/backend.mk).
proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set patch_input  [env_or PATCH_INPUT eco_swapped]
set patch_flat   [env_or PATCH_FLAT flat_hold]
set patch_parts  [env_or PATCH_PARTS {skew spread clock_slew hold slew setup}]
set patch_tag    [env_or PATCH_TAG patch]
set patch_result [env_or PATCH_RESULT eco]

open_corners $out/$patch_input.odb
set_parasitics
foreach corner $analysis_corners {
  read_spef -corner $corner $out/$patch_input.spef
}
# Sign-off's view of the functional mode, as in eco.tcl
unset -nocomplain ::mode ::views
set ::clock_tree_built 1
read_constraints func
set_case_analysis 0 [get_ports scan_en]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Flat timing's hold on the swapped top (flow/flat_hold.tcl): {pin {corner
# {hold setup}}} for the top's own cell pins; its output ports are left.
set flat_hold {}
foreach corner $analysis_corners {
  set file $out/${patch_flat}_$corner.txt
  if {![file readable $file]} {
    error "missing file $file"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  if {![regexp {^# flat hold at (\S+): .* the top's endpoints under (\S+) ps$} [lindex $lines 0] -> file_corner flat_limit]
      || $file_corner ne $corner} {
    error "$file: unread first line"
  }
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "$file: unread line: $line"
    }
    lassign $line name hold setup
    if {[llength [split $name /]] != 2} {
      continue
    }
    dict set flat_hold $name $corner [list $hold $setup]
  }
}

# A trial may write its results elsewhere (PATCH_OUT), with the stage's
# inputs read from the build.
if {[info exists ::env(PATCH_OUT)]} {
  set out $::env(PATCH_OUT)
  file mkdir $out
}

# Targets, ps. Sign-off read r50's worst hold 2.1 ps below the ECO stage's
# view, and its slews within 0.1 ps of it.
set patch_hold_target   8.0
set patch_setup_margin  8.0
# Hold in flat timing, estimated from flat_hold.tcl's figure and the
# view's change since
set patch_flat_hold_target 3.0
# The project's port-register check holds each port's registers within
# 60 ps of each other at SS; the patch aims inside it by a margin.
set patch_spread_target 54.0
# Delay buffers for a port's early registers, and chains of the slowest
# of them, up to patch_spread_chain cells
set patch_spread_delays {BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set patch_spread_chain  3
# Sign-off's port skew limit (5% of the period) less a margin
set patch_skew_window   [expr {0.05 * 1176 - 6.0}]
set patch_slew_limit    300.0
# A wire repeater goes in where a slow load lies this far from its
# driver, um; nearer loads get a stronger driver.
set patch_repeater_span 60.0
set patch_repeater      BUFx6f_ASAP7_75t_R
# Delay buffers ahead of early port registers' clock pins, fastest first
set patch_clock_delays  {BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set patch_hold_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# A clock pin moves to a leaf within this distance, um, whose arrival is
# within patch_leaf_offset ps of its own at both corners.
set patch_leaf_reach    25.0
set patch_leaf_offset   15.0
set patch_clock_slew    60.0

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Common procedures
# ----------------------------------------------------------------------------

# A database name without the escapes that it gives brackets, as timing
# names it
proc plain {name} {
  string map {\\ {}} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# A pin by its full name: a block's bus pins are matched as written, a
# cell's pins with their brackets escaped
proc pin_named {name} {
  set plain [string map {\\ {}} $name]
  foreach form [list $name $plain] {
    set pin [get_pins -quiet [list $form]]
    if {![llength $pin]} {
      set pin [get_pins -quiet [escaped $form]]
    }
    if {[llength $pin]} {
      break
    }
  }
  if {![llength $pin]} {
    set pin [get_ports -quiet [list $name]]
  }
  if {![llength $pin]} {
    error "no pin $name"
  }
  return $pin
}

proc cell_named {name} {
  set plain [string map {\\ {}} $name]
  foreach form [list $name $plain] {
    set cell [get_cells -quiet [list $form]]
    if {![llength $cell]} {
      set cell [get_cells -quiet [escaped $form]]
    }
    if {[llength $cell]} {
      break
    }
  }
  if {![llength $cell]} {
    error "no cell $name"
  }
  return $cell
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Worst slack, ps, of the paths to (or from, or through) a pin at one
# corner; 1e9 where no path is constrained
proc slack_at {pin delay corner {where -to}} {
  set paths [find_timing_paths $where $pin -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [ps [[lindex $paths 0] slack]]
}

# Latest (max) or earliest (min) arrival at a pin at one corner, ps, over
# both edges and every clock
proc arrival_at {pin corner side {edges {rise fall}}} {
  # A vertex's paths are only searched once timing is brought up to date.
  sta::worst_slack_cmd $side
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge $edges {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag] " "] 1] ne $corner} {
        continue
      }
      set time [ps [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "no arrival at [get_full_name $pin] at $corner"
  }
  return $found
}

# A cell's delay from A to Y at one corner, ps, on the late or early paths
proc cell_delay {name corner side} {
  expr {[arrival_at [pin_named $name/Y] $corner $side] - [arrival_at [pin_named $name/A] $corner $side]}
}

proc db_inst {cell} {
  sta::sta_to_db_inst $cell
}

# Database objects sorted by name. A handle's text is its address, which
# differs from run to run, so a list sorted on the handles themselves comes
# out in another order each time.
proc sort_by_name {objects} {
  set named {}
  foreach object $objects {
    dict set named [$object getName] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

# Drivers by drive strength: the cells of the driver's family and flavour
# that have the same pins, smallest first
proc stronger {master} {
  global db
  if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> family size fast flavour]} {
    return NULL
  }
  set own [expr {double([string map {p .} $size])}]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best NULL
  set best_size 1e9
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {+ \\+} $family]x(\[0-9p\]+)f?_ASAP7_75t_${flavour}\$" [$other getName] -> other_size]} {
        continue
      }
      set value [expr {double([string map {p .} $other_size])}]
      if {$value <= $own || $value >= $best_size} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set best $other
      set best_size $value
    }
  }
  return $best
}

# The next faster threshold flavour of a cell (R to L, L to SL), which has
# the same outline and pins, so that its wires stay as routed; NULL for SL
proc faster_twin {master} {
  global db
  if {[regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} {
    return [$db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
  }
  return NULL
}

set added   {}
set resized {}
set resized_in_place {}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      touch [$iterm getNet]
    }
  }
}

# A new cell between a net and some of its loads: A on the net, Y on a new
# net that takes the loads. Returns the new instance.
set patch_count 0
proc patch_cell {master_name iterms x y prefix} {
  global block db patch_count added patch_tag
  set net [[lindex $iterms 0] getNet]
  set name ${patch_tag}_${prefix}_$patch_count
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "could not create $name of $master_name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  incr patch_count
  lappend added $inst
  touch $net
  touch $new_net
  return $inst
}

# Takes a patch cell out again
proc unpatch_cell {inst} {
  global added
  set net [[$inst findITerm A] getNet]
  set new_net [[$inst findITerm Y] getNet]
  foreach iterm [$new_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global touched
  set index [lsearch -exact $added $inst]
  set added [lreplace $added $index $index]
  dict unset touched [$new_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new_net
}

# The round's counts, which the stage's rounds read to decide whether
# another round follows (mk/backend.mk), and its notes, which go below the
# stage report
proc write_round_summary {} {
  global out patch_result added resized resized_in_place routed_nets report_lines
  set handle [open $out/$patch_result.round w]
  puts $handle "added [llength $added] resized [llength $resized] swapped [llength $resized_in_place] routed $routed_nets"
  close $handle
  set handle [open $out/$patch_result.rpt a]
  puts $handle ""
  puts $handle "patch"
  foreach line $report_lines {
    puts $handle "  $line"
  }
  close $handle
}

set report_lines {}
proc note {text} {
  global report_lines
  puts "eco_patch: $text"
  lappend report_lines $text
}

# ----------------------------------------------------------------------------
# Flat timing's hold
# ----------------------------------------------------------------------------

# The view's hold at each flat endpoint before any change: flat timing's
# hold now is taken as its figure plus the view's change since.
set flat_view_before {}
set flat_missing 0
dict for {name corners} $flat_hold {
  if {[catch {pin_named $name} pin]} {
    incr flat_missing
    continue
  }
  foreach corner $analysis_corners {
    dict set flat_view_before $name $corner [slack_at $pin min $corner]
  }
}
if {$flat_missing} {
  error "$flat_missing endpoints of ${patch_flat}_*.txt are not in the design"
}

# Estimated flat hold at a pin and corner, ps; 1e9 where flat timing read
# none under its limit
proc flat_hold_now {name corner} {
  global flat_hold flat_view_before
  if {![dict exists $flat_hold $name $corner]} {
    return 1e9
  }
  set now [slack_at [pin_named $name] min $corner]
  expr {[lindex [dict get $flat_hold $name $corner] 0] + $now - [dict get $flat_view_before $name $corner]}
}

set flat_short {}
dict for {name corners} $flat_hold {
  dict for {corner figures} $corners {
    if {[lindex $figures 0] < $patch_flat_hold_target} {
      dict set flat_short $name 1
    }
  }
}
note [format "flat hold: %d top endpoints under %.0f ps in %s_*.txt, %d under the target of %.1f ps" \
  [dict size $flat_hold] $flat_limit $patch_flat [dict size $flat_short] $patch_flat_hold_target]

# ----------------------------------------------------------------------------
# Port skew
# ----------------------------------------------------------------------------

if {"skew" in $patch_parts} {
  # Registers on the data ports' paths, as the tree stage's balance finds
  # them; the clock, reset, scan and test ports reach every register.
  proc port_path_registers {} {
    set inputs  [get_ports -quiet {net_in_* lsu_* ahb_*} -filter "direction == input"]
    set outputs [get_ports -quiet {net_in_* net_out_* lsu_* ahb_*} -filter "direction == output"]
    set cells {}
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    set registers {}
    foreach cell $cells {
      set inst [db_inst $cell]
      if {$inst ne "NULL" && [$inst isCore] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      }
    }
    return [sort_by_name $registers]
  }

  # {corner ps} of each register's clock pin, and each corner's mean, from
  # the functions that the SDC's port budgets use
  proc clock_latencies {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latency {}
    dict for {pin corners} $pins {
      dict set latency [get_full_name $pin] [dict map {corner time} $corners {ps $time}]
    }
    return [list $latency [dict map {corner time} $means {ps $time}]]
  }

  # Worst slacks that a change of a register's clock by delta ps spends, at
  # one corner: paths to its data pins gain setup and lose hold when the
  # clock comes later, paths from it the opposite
  proc clock_move_ok {inst corner delta} {
    global patch_hold_target patch_setup_margin
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK}} {
        continue
      }
      set pin [pin_named $name/[[$iterm getMTerm] getName]]
      if {$delta > 0 && [slack_at $pin min $corner] - $delta < $patch_hold_target} {
        return 0
      }
      if {$delta < 0 && [slack_at $pin max $corner] + $delta < $patch_setup_margin} {
        return 0
      }
    }
    set clk [pin_named $name/CLK]
    if {$delta > 0 && [slack_at $clk max $corner -from] - $delta < $patch_setup_margin} {
      return 0
    }
    if {$delta < 0 && [slack_at $clk min $corner -from] + $delta < $patch_hold_target} {
      return 0
    }
    return 1
  }

  set port_regs [port_path_registers]
  lassign [clock_latencies core_clk] latency means
  note [format "port skew: %d registers on port paths; core_clk means %s" [llength $port_regs] \
    [join [lmap {corner time} $means {format "%s %.1f ps" $corner $time}] ", "]]

  set early {}
  set late {}
  set offsets {}
  foreach inst $port_regs {
    set pin "[plain [$inst getName]]/CLK"
    if {[dict exists $latency $pin]} {
      foreach corner $analysis_corners {
        lappend offsets [list [expr {[dict get $latency $pin $corner] - [dict get $means $corner]}] $corner $pin]
      }
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  foreach item [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
    note [format "port skew: %+.1f ps at %s, %s" {*}$item]
  }
  foreach inst $port_regs {
    set pin "[plain [$inst getName]]/CLK"
    if {![dict exists $latency $pin]} {
      continue
    }
    foreach corner $analysis_corners {
      set offset [expr {[dict get $latency $pin $corner] - [dict get $means $corner]}]
      if {$offset < -$patch_skew_window} {
        dict set early [[[$inst findITerm CLK] getNet] getName] $inst 1
      } elseif {$offset > $patch_skew_window} {
        dict set late [[[$inst findITerm CLK] getNet] getName] $inst 1
      }
    }
  }

  # Early registers: a buffer ahead of their clock pins, the fastest of
  # patch_clock_delays that brings every one of them inside the window at
  # both corners while its paths can spend the delay
  dict for {net_name members} $early {
    set insts [dict keys $members]
    set iterms [lmap inst $insts {$inst findITerm CLK}]
    set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # One cell takes each candidate in turn by a swap: a clock buffer made
    # and taken out again over and over stopped the timer with signal 11.
    set kept NULL
    set tried {}
    set buffer [patch_cell [lindex $patch_clock_delays 0] $iterms $x $y clock]
    foreach master $patch_clock_delays {
      $buffer swapMaster [$db findMaster $master]
      set ok 1
      set text {}
      foreach corner $analysis_corners {
        set delta [cell_delay [$buffer getName] $corner max]
        lappend text [format "%s +%.1f ps" $corner $delta]
        foreach inst $insts {
          set offset [expr {[dict get $latency "[plain [$inst getName]]/CLK" $corner] + $delta - [dict get $means $corner]}]
          if {abs($offset) > $patch_skew_window || ![clock_move_ok $inst $corner $delta]} {
            set ok 0
          }
        }
      }
      lappend tried "$master [join $text {, }]"
      if {$ok} {
        set kept $buffer
        break
      }
    }
    if {$kept eq "NULL"} {
      unpatch_cell $buffer
    }
    if {$kept ne "NULL"} {
      note [format "port skew: %s (%s) ahead of %d early registers on %s (%s)" [$kept getName] [[$kept getMaster] getName] \
        [llength $insts] $net_name [lindex $tried end]]
    } else {
      note [format "port skew: no buffer ahead of %d early registers on %s is kept (%s)" [llength $insts] $net_name [join $tried "; "]]
    }
  }

  # Late registers: their leaf buffer, and each buffer above it that drives
  # nothing else, takes the fastest flavour in turn, until every register of
  # the leaf is inside the window and can spend the change. Only flavours
  # change, so the clock wires stay as routed. A leaf that also clocks a
  # gate is left, since its gated registers would move too.
  proc fastest_twin {master} {
    global db
    if {[regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} {
      return [$db findMaster ${base}_ASAP7_75t_SL]
    }
    return NULL
  }
  dict for {net_name members} $late {
    set leaf [$block findNet $net_name]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set loads {}
    set gates {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      } else {
        lappend gates [[$iterm getInst] getName]
      }
    }
    if {[llength $gates]} {
      note [format "port skew: leaf %s (%d late registers) also clocks %s, whose registers would move too; left" \
        [$leaf_buffer getName] [dict size $members] [join $gates " "]]
      continue
    }
    # The chain of buffers that serve this leaf alone
    set chain [list $leaf_buffer]
    set inst $leaf_buffer
    while {[llength $chain] < 3} {
      set above [[$inst findITerm A] getNet]
      set driver [$above getFirstOutput]
      if {$driver eq "NULL" || [llength [$above getITerms]] != 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      lappend chain $inst
    }
    set swapped {}
    set done 0
    foreach inst $chain {
      set master [$inst getMaster]
      set twin [fastest_twin $master]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      # Each register's change at each corner, from the timing of the swap
      sta::worst_slack_cmd max
      set ok 1
      set inside 1
      set text {}
      foreach corner $analysis_corners {
        set deltas {}
        foreach load $loads {
          set pin "[plain [$load getName]]/CLK"
          set now [expr {[dict get [::clock_arrival::at_vertex [lindex [[pin_named $pin] vertices] 0] rise] core_clk $corner] * 1e12}]
          set delta [expr {$now - [dict get $latency $pin $corner]}]
          lappend deltas $delta
          set offset [expr {$now - [dict get $means $corner]}]
          if {$load in $port_regs && abs($offset) > $patch_skew_window} {
            set inside 0
            if {$offset < 0} {
              set ok 0
            }
          }
          if {![clock_move_ok $load $corner $delta]} {
            set ok 0
          }
        }
        lappend text [format "%s %.1f ps" $corner [tcl::mathfunc::min {*}$deltas]]
      }
      if {!$ok} {
        $inst swapMaster $master
        note [format "port skew: %s to %s for leaf %s undone (%s)" [$inst getName] [$twin getName] [$leaf_buffer getName] [join $text ", "]]
        break
      }
      lappend swapped $inst
      lappend resized_in_place $inst
      note [format "port skew: %s to %s for leaf %s (%d late registers; %s)" [$inst getName] [$twin getName] \
        [$leaf_buffer getName] [dict size $members] [join $text ", "]]
      if {$inside} {
        set done 1
        break
      }
    }
    if {!$done} {
      note "port skew: leaf [$leaf_buffer getName] still has late registers after [llength $swapped] swaps"
    }
  }
}

# ----------------------------------------------------------------------------
# Port spread
# ----------------------------------------------------------------------------

if {"spread" in $patch_parts} {
  # Each port's registers as the project's port-register check groups them:
  # the registers at the ends of the paths from the port's inputs and to its
  # outputs, on whichever clock. Their late rising arrival at SS is what the
  # check compares.
  proc group_registers {prefix} {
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
      set inst [db_inst $cell]
      if {$inst ne "NULL" && [$inst isCore] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      }
    }
    return [sort_by_name $registers]
  }

  proc rise_late {inst corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[pin_named "[plain [$inst getName]]/CLK"] vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag] " "] 1] eq $corner} {
        set time [ps [$path arrival]]
        if {$found eq "" || $time > $found} {
          set found $time
        }
      }
    }
    $paths finish
    if {$found eq ""} {
      error "no clock arrival at [$inst getName] at $corner"
    }
    return $found
  }

  # The clock of a register, by name, and each clock's sign-off window: the
  # registers' mid arrival against the clock's mean at each corner
  proc register_clock {inst} {
    set vertex [lindex [[pin_named "[plain [$inst getName]]/CLK"] vertices] 0]
    set clocks [dict keys [::clock_arrival::at_vertex $vertex rise]]
    if {[llength $clocks] != 1} {
      return ""
    }
    return [lindex $clocks 0]
  }
  set clock_windows {}
  foreach clock {core_clk fabric_clk} {
    dict set clock_windows $clock [clock_latencies $clock]
  }

  # Registers whose clocks come later by delta (corner -> ps) over the
  # latencies measured before this section, of which extra (corner -> ps) is
  # not yet in the session's timing: each stays inside sign-off's window,
  # its launch keeps the setup margin, and each of its data pins keeps the
  # hold target or else setup room for a delay cell of twice the shortfall,
  # which the hold repair below puts in.
  proc spread_ok {insts deltas extra} {
    global clock_windows patch_skew_window patch_hold_target patch_setup_margin
    foreach inst $insts {
      set clock [register_clock $inst]
      if {![dict exists $clock_windows $clock]} {
        return 0
      }
      lassign [dict get $clock_windows $clock] latency means
      set name [plain [$inst getName]]
      dict for {corner delta} $deltas {
        set more [dict get $extra $corner]
        if {[dict exists $latency $name/CLK $corner]
            && abs([dict get $latency $name/CLK $corner] + $delta - [dict get $means $corner]) > $patch_skew_window} {
          return 0
        }
        if {[slack_at [pin_named $name/CLK] max $corner -from] - $more < $patch_setup_margin} {
          return 0
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
          }
          set pin [pin_named $name/[[$iterm getMTerm] getName]]
          set hold [expr {[slack_at $pin min $corner] - $more}]
          set setup [expr {[slack_at $pin max $corner] + $more}]
          if {$hold < $patch_hold_target && $setup - 2.0 * ($patch_hold_target - $hold) < $patch_setup_margin} {
            return 0
          }
        }
      }
    }
    return 1
  }

  foreach prefix {net_in_ net_out_ lsu_ ahb_} {
    set members [group_registers $prefix]
    set late_ss {}
    foreach inst $members {
      dict set late_ss $inst [rise_late $inst SS]
    }
    set values [dict values $late_ss]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    note [format "port spread: %s %d registers, %.1f to %.1f ps at SS (mean %.1f), spread %.1f ps" \
      $prefix [llength $members] $low $high $mean [expr {$high - $low}]]
    if {$high - $low <= $patch_spread_target} {
      continue
    }
    # Early registers by leaf; each leaf's registers that come as early move
    # with them, so that their paths among themselves keep their timing.
    set floor [expr {$high - $patch_spread_target}]
    set leaves {}
    dict for {inst time} $late_ss {
      if {$time < $floor} {
        dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
      }
    }
    if {![dict size $leaves]} {
      note "port spread: $prefix has no register under [format %.1f $floor] ps; its late end is left"
      continue
    }
    dict for {net_name unused} $leaves {
      set net [$block findNet $net_name]
      set insts {}
      set times {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
          set time [rise_late $inst SS]
          if {$time < $floor} {
            lappend insts $inst
            lappend times $time
          }
        }
      }
      set iterms [lmap inst $insts {$inst findITerm CLK}]
      set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
      set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      # The delay that would bring them to the port's mean, and the range
      # that keeps them inside the spread
      set want [expr {$mean - ([tcl::mathop::+ {*}$times] / [llength $times])}]
      set least [expr {$floor - [tcl::mathfunc::min {*}$times]}]
      set most  [expr {$high - [tcl::mathfunc::max {*}$times]}]
      # Each delay of one cell at each corner, by a swap on one cell
      set first [patch_cell [lindex $patch_spread_delays 0] $iterms $x $y clock]
      set single {}
      foreach master $patch_spread_delays {
        $first swapMaster [$db findMaster $master]
        foreach corner $analysis_corners {
          dict set single $master $corner [cell_delay [$first getName] $corner max]
        }
      }
      # Chains within the range, nearest the wanted delay at SS first; a
      # chain is judged by arithmetic on its one cell's delay, and built only
      # once it passes.
      set candidates {}
      foreach master $patch_spread_delays {
        set most_cells [expr {$master eq [lindex $patch_spread_delays end] ? $patch_spread_chain : 1}]
        for {set count 1} {$count <= $most_cells} {incr count} {
          set delay [expr {$count * [dict get $single $master SS]}]
          if {$delay >= $least && $delay <= $most} {
            lappend candidates [list [expr {abs($delay - $want)}] $master $count]
          }
        }
      }
      set tried [join [lmap master $patch_spread_delays {format "%s %.1f ps" $master [dict get $single $master SS]}] ", "]
      set chosen ""
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate gap master count
        $first swapMaster [$db findMaster $master]
        set deltas [dict map {corner delay} [dict get $single $master] {expr {$count * $delay}}]
        set extra  [dict map {corner delay} [dict get $single $master] {expr {($count - 1) * $delay}}]
        if {[spread_ok $insts $deltas $extra]} {
          set chosen [list $master $count]
          break
        }
      }
      if {$chosen eq ""} {
        note [format "port spread: no delay on %s between +%.1f and +%.1f ps at SS that the registers' slacks and the window can spend (%d candidates; one cell: %s); left" \
          $net_name $least $most [llength $candidates] $tried]
        unpatch_cell $first
        continue
      }
      lassign $chosen master count
      set chain [list $first]
      for {set i 1} {$i < $count} {incr i} {
        lappend chain [patch_cell $master [list [[lindex $chain end] findITerm A]] $x $y clock]
      }
      # The chain's delay as it stands, at each corner
      set deltas {}
      set none {}
      foreach corner $analysis_corners {
        dict set deltas $corner [expr {[arrival_at [pin_named "[[lindex $chain 0] getName]/Y"] $corner max]
                                       - [arrival_at [pin_named "[[lindex $chain end] getName]/A"] $corner max]}]
        dict set none $corner 0.0
      }
      set text [join [lmap {corner delta} $deltas {format "%s +%.1f ps" $corner $delta}] ", "]
      set ss [dict get $deltas SS]
      if {$ss < $least || $ss > $most || ![spread_ok $insts $deltas $none]} {
        note [format "port spread: %d x %s ahead of %d registers on %s (%s) is more than their slacks or the window can spend once built; left" \
          $count $master [llength $insts] $net_name $text]
        foreach cell [lreverse $chain] {
          unpatch_cell $cell
        }
        continue
      }
      note [format "port spread: %s (%d x %s) ahead of %s on %s (%s; wanted +%.1f ps at SS)" \
        [join [lmap cell $chain {$cell getName}] " "] $count $master \
        [join [lmap inst $insts {plain [$inst getName]}] " "] $net_name $text $want]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

if {"clock_slew" in $patch_parts} {
  # A register clock pin over the limit moves to the nearest leaf of its
  # own ungated tree whose pins arrive with it at both corners.
  proc ungated_from_root {net} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [expr {[llength [$net getBTerms]] > 0}]
      }
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  set clock_slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $patch_clock_slew} {
      lappend clock_slow $pin
    }
  }
  foreach pin $clock_slow {
    set name [get_full_name $pin]
    set inst [db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    lassign [pin_xy $iterm] px py
    if {![ungated_from_root $net]} {
      note "clock slew: $name is on a gated tree; left"
      continue
    }
    set own [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set best NULL
    set best_distance 1e30
    foreach candidate [$block getNets] {
      if {$candidate eq $net || [$candidate getSigType] ne "CLOCK" || ![ungated_from_root $candidate]} {
        continue
      }
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$candidate getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
          lappend loads $load
        }
      }
      if {![llength $loads]} {
        continue
      }
      set distance 1e30
      foreach load $loads {
        lassign [pin_xy $load] lx ly
        set distance [expr {min($distance, (abs($lx - $px) + abs($ly - $py)) / double($dbu))}]
      }
      if {$distance > $patch_leaf_reach || $distance >= $best_distance} {
        continue
      }
      set load_pin [pin_named "[[[lindex $loads 0] getInst] getName]/CLK"]
      if {[get_property $load_pin slew_max] > 0.7 * $patch_clock_slew} {
        continue
      }
      set theirs [::clock_arrival::at_vertex [lindex [$load_pin vertices] 0] rise]
      set near 1
      foreach corner $analysis_corners {
        if {abs([dict get $theirs core_clk $corner] - [dict get $own core_clk $corner]) * 1e12 > $patch_leaf_offset} {
          set near 0
        }
      }
      if {$near} {
        set best $candidate
        set best_distance $distance
        set best_deltas [dict map {corner time} [dict get $theirs core_clk] {expr {($time - [dict get $own core_clk $corner]) * 1e12}}]
      }
    }
    if {$best eq "NULL"} {
      # A leaf buffer of its own beside its driver, so that the pin's wire
      # no longer shares the driver's load
      set driver [$net getFirstOutput]
      lassign [[$driver getInst] getLocation] dx dy
      set buffer [patch_cell $clock_buffer [list $iterm] $dx $dy clock]
      set deltas {}
      set ok 1
      foreach corner $analysis_corners {
        set delta [cell_delay [$buffer getName] $corner max]
        lappend deltas [format "%s +%.1f ps" $corner $delta]
        if {![clock_move_ok $inst $corner $delta]} {
          set ok 0
        }
      }
      if {$ok} {
        note "clock slew: $name has no leaf within $patch_leaf_reach um that arrives with it, and takes [$buffer getName] beside its driver [[$driver getInst] getName] ([join $deltas {, }])"
      } else {
        note "clock slew: $name has no leaf within $patch_leaf_reach um that arrives with it, and a buffer of its own ([join $deltas {, }]) is more than its slacks can spend; left"
        unpatch_cell $buffer
      }
      continue
    }
    set ok 1
    dict for {corner delta} $best_deltas {
      if {![clock_move_ok $inst $corner $delta]} {
        set ok 0
      }
    }
    set text [join [lmap {corner delta} $best_deltas {format "%s %+.1f ps" $corner $delta}] ", "]
    if {!$ok} {
      note "clock slew: $name could move to [$best getName] ($text), which a slack cannot spend; left"
      continue
    }
    touch $net
    touch $best
    $iterm disconnect
    $iterm connect $best
    note [format "clock slew: %s (%.1f ps) from %s to %s, %.1f um away (%s)" $name [get_property $pin slew_max] [$net getName] [$best getName] $best_distance $text]
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

if {"hold" in $patch_parts} {
  # A data pin short of the target at either corner gets the smallest delay
  # cell ahead of it that brings both corners to the target while setup at
  # the pin keeps its margin.
  set hold_ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $patch_hold_target] {
    lappend hold_ends [get_full_name [$path pin]]
  }
  # and the top's endpoints that flat timing, as estimated now, reads short
  set flat_ends 0
  dict for {name corners} $flat_hold {
    foreach corner [dict keys $corners] {
      if {[flat_hold_now $name $corner] < $patch_flat_hold_target} {
        lappend hold_ends $name
        incr flat_ends
        break
      }
    }
  }
  note "hold: $flat_ends endpoints short in flat timing as estimated after the clock repairs"
  # Where a data pin's driver is a buffer whose loads are all registers'
  # data pins and whose own input wire is short, the cell goes ahead of that
  # buffer instead, and its wire to the registers stays as routed. r53a put
  # its cells at the D pins of LSU input registers: the router laid each of
  # their buffers' 34 um nets again on M3 beside the others, which doubled
  # their capacitance and cost up to 117 ps of setup at SS.
  set patch_site_span 20.0
  proc hold_site {iterm} {
    global dbu patch_site_span
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $iterm
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {![regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ni {D SI}} {
        return $iterm
      }
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    if {$upstream eq "NULL"} {
      return $iterm
    }
    set xs {}
    set ys {}
    foreach other [$upstream getITerms] {
      lassign [pin_xy $other] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$upstream getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > $patch_site_span} {
      return $iterm
    }
    return $input
  }

  proc iterm_pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }

  # Sites and the endpoints that they serve
  set sites {}
  foreach end [lsort -unique $hold_ends] {
    set pin [pin_named $end]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      note "hold: $end is a port; left"
      continue
    }
    set site [hold_site $iterm]
    dict lappend sites [iterm_pin_name $site] $end
    set site_iterm([iterm_pin_name $site]) $site
  }

  dict for {site_name ends} $sites {
    set site $site_iterm($site_name)
    # The pins that the cell delays: the site itself, or every load of the
    # buffer that it stands ahead of
    if {[lsearch -exact $ends $site_name] >= 0} {
      set loads [list $site_name]
    } else {
      set loads {}
      foreach load [[[[$site getInst] findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [iterm_pin_name $load]
        }
      }
    }
    set before {}
    foreach load $loads {
      set pin [pin_named $load]
      foreach corner $analysis_corners {
        dict set before $load $corner [list [slack_at $pin min $corner] [slack_at $pin max $corner] [flat_hold_now $load $corner]]
      }
    }
    lassign [pin_xy $site] x y
    set kept NULL
    # The largest cell that setup can spend, where none closes hold
    set fallback ""
    set cell [patch_cell [lindex $patch_hold_cells 0] [list $site] $x $y hold]
    foreach master $patch_hold_cells {
      $cell swapMaster [$db findMaster $master]
      set ok 1
      set setup_ok 1
      set text {}
      foreach corner $analysis_corners {
        set early [cell_delay [$cell getName] $corner min]
        set late  [cell_delay [$cell getName] $corner max]
        # The worst load at this corner, each figure on its own
        set hold 1e9
        set setup 1e9
        set flat 1e9
        foreach load $loads {
          lassign [dict get $before $load $corner] load_hold load_setup load_flat
          set hold  [expr {min($hold, $load_hold)}]
          set setup [expr {min($setup, $load_setup)}]
          set flat  [expr {min($flat, $load_flat)}]
        }
        set line [format "%s hold %.1f to %.1f, setup %.1f to %.1f ps" $corner $hold [expr {$hold + $early}] $setup [expr {$setup - $late}]]
        if {$flat < 1e8} {
          append line [format ", flat hold %.1f to %.1f ps" $flat [expr {$flat + $early}]]
        }
        lappend text $line
        if {$hold + $early < $patch_hold_target || $flat + $early < $patch_flat_hold_target} {
          set ok 0
        }
        if {$setup - $late < $patch_setup_margin} {
          set ok 0
          set setup_ok 0
        }
      }
      if {$ok} {
        set kept $cell
        break
      }
      if {$setup_ok} {
        set fallback [list $master $text]
      }
    }
    set where [expr {[llength $loads] == 1 && $site_name eq [lindex $loads 0] ? $site_name : "$site_name for [join $loads { }]"}]
    if {$kept eq "NULL" && $fallback ne ""} {
      lassign $fallback master text
      $cell swapMaster [$db findMaster $master]
      note "hold: [$cell getName] ($master) ahead of $where, the largest that setup can spend, short of the target ([join $text {; }])"
      continue
    }
    if {$kept eq "NULL"} {
      unpatch_cell $cell
    }
    if {$kept eq "NULL"} {
      note "hold: no delay cell closes $where within setup ([join $text {; }])"
    } else {
      note "hold: [$kept getName] ([[$kept getMaster] getName]) ahead of $where ([join $text {; }])"
    }
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

if {"slew" in $patch_parts} {
  proc slew_misses {limit} {
    set_max_transition $limit [current_design]
    tee -variable text -quiet {report_check_types -max_slew -violators -max_count 100000 -no_line_splits}
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin slew]} {
        dict set pins $pin $slew
      }
    }
    return $pins
  }

  set misses [slew_misses $patch_slew_limit]
  note "slew: [dict size $misses] pins over $patch_slew_limit ps"
  # Slow loads grouped by net
  set by_net {}
  dict for {name slew} $misses {
    set pin [pin_named $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      note "slew: $name is a port; left"
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set resized_for_slew 0
  set repeaters 0
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      note "slew: $net_name has no cell driver; left"
      continue
    }
    lassign [pin_xy $driver] dx dy
    # Where the driver's own output slew is under half the target at every
    # corner, the loads' slew comes from the wire, and a stronger driver
    # does not mend it: r54's place16373, a BUFx10 with 19 ps at its output
    # at FF, reached 330 ps at the far end of its 71 loads strung along
    # 41 um of one row, and BUFx24 left them at 322 ps. Such a net's slow
    # loads (over 0.8 of the target) go to a repeater, as far loads do.
    set driver_pin [pin_named "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set driver_slew [get_property $driver_pin slew_max]
    set wire_bound [expr {$driver_slew < 0.5 * $patch_slew_limit}]
    if {$wire_bound} {
      set iterms {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load_pin [pin_named "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $load_pin slew_max] > 0.8 * $patch_slew_limit} {
          lappend iterms $iterm
        }
      }
    }
    set far {}
    set near {}
    foreach iterm $iterms {
      lassign [pin_xy $iterm] lx ly
      if {$wire_bound || (abs($lx - $dx) + abs($ly - $dy)) / double($dbu) > $patch_repeater_span} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    # Far loads: one repeater at the middle of the way to their centre
    if {[llength $far]} {
      set xs [lmap iterm $far {lindex [pin_xy $iterm] 0}]
      set ys [lmap iterm $far {lindex [pin_xy $iterm] 1}]
      set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set names [lmap iterm $far {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
      set setups [lmap name $names {slack_at [pin_named $name] max SS}]
      set cell [patch_cell $patch_repeater $far [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}] slew]
      incr repeaters
      note [format "slew: %s (%s) halfway from %s to %s, setup there %.1f ps before" [$cell getName] $patch_repeater \
        [[$driver getInst] getName] [join $names " "] [tcl::mathfunc::min {*}$setups]]
    }
    # Near loads: the driver stronger, a size at a time and up to three,
    # until the near loads' slew at every corner is within the target,
    # while its hold paths can spend the gain
    if {[llength $near]} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        note "slew: [$inst getName] is a slice output to [llength $near] near loads; left"
        continue
      }
      set out_pin [pin_named "[$inst getName]/[[$driver getMTerm] getName]"]
      set near_pins [lmap iterm $near {pin_named "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set first $master
      set steps 0
      while {1} {
        set slew [tcl::mathfunc::max {*}[lmap pin $near_pins {get_property $pin slew_max}]]
        if {$slew <= $patch_slew_limit} {
          break
        }
        set current [$inst getMaster]
        set twin [stronger $current]
        if {$twin eq "NULL" || $steps == 3} {
          note [format "slew: %s (%s) has no stronger twin left, near loads at %.1f ps" [$inst getName] [$current getName] $slew]
          break
        }
        set hold [tcl::mathfunc::min {*}[lmap corner $analysis_corners {slack_at $out_pin min $corner -through}]]
        if {$hold < $patch_hold_target + 5.0} {
          note [format "slew: %s (%s) hold through it %.1f ps, near loads at %.1f ps; left" [$inst getName] [$current getName] $hold $slew]
          break
        }
        $inst swapMaster $twin
        incr steps
      }
      if {$steps} {
        if {$inst ni $resized} {
          lappend resized $inst
        }
        touch_inst $inst
        incr resized_for_slew
        note [format "slew: %s from %s to %s for %d near loads, now at %.1f ps" [$inst getName] [$first getName] \
          [[$inst getMaster] getName] [llength $near] [tcl::mathfunc::max {*}[lmap pin $near_pins {get_property $pin slew_max}]]]
      }
    }
  }
  note "slew: $repeaters repeaters, $resized_for_slew drivers stronger"
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

if {"setup" in $patch_parts} {
  # Endpoints short of patch_setup_target at any corner, register and
  # output endpoints alike. Each endpoint's path at its worst corner is
  # walked from the launching register, and the stage with the longest
  # delay that can be made faster takes the change: first the next faster
  # threshold flavour, which keeps the cell's outline and wires, then the
  # next stronger size, whose nets are routed again. One change a path and
  # pass. A change is kept where the endpoint's worst slack over the
  # corners rises by 1 ps or more, the total negative slack does not grow at
  # any corner and hold through the cell stays at its target at every
  # corner.
  set patch_setup_target 15.0
  proc setup_worst {pin} {
    global analysis_corners
    set worst 1e9
    set worst_corner ""
    foreach corner $analysis_corners {
      set slack [slack_at $pin max $corner]
      if {$slack < $worst} {
        set worst $slack
        set worst_corner $corner
      }
    }
    list $worst $worst_corner
  }
  proc tns_by_corner {} {
    global analysis_corners
    lmap corner $analysis_corners {sta::total_negative_slack -scene $corner -max}
  }
  proc tns_kept {before after} {
    foreach b $before a $after {
      if {$a < $b - 0.05} {
        return 0
      }
    }
    return 1
  }
  set sized_for_setup 0
  set swapped_for_setup 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $patch_setup_target] {
      dict set ends [get_full_name [$path pin]] 1
    }
    if {![dict size $ends]} {
      break
    }
    set changed 0
    foreach end [lsort [dict keys $ends]] {
      lassign [setup_worst [pin_named $end]] before corner
      if {$before >= $patch_setup_target} {
        continue
      }
      # A path's pins run from its endpoint back to its start, through the
      # clock tree; the launching register's clock pin ends the data path.
      set path [lindex [find_timing_paths -to [pin_named $end] -path_delay max -scenes $corner -group_path_count 1] 0]
      set stages {}
      set previous ""
      foreach pin [[$path path] pins] {
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$previous ne "" && [lindex $previous 0] eq $cell && $cell ne ""} {
          lappend stages [list $cell $name [lindex $previous 1]]
        }
        if {[get_property $pin is_register_clock]} {
          break
        }
        set previous [list $cell $name]
      }
      set ranked {}
      foreach stage $stages {
        lassign $stage cell in_name out_name
        # A register's stage counts from its clock's rising edge.
        set in_pin [pin_named $in_name]
        set edges [expr {[get_property $in_pin is_register_clock] ? "rise" : "rise fall"}]
        set delay [expr {[arrival_at [pin_named $out_name] $corner max] - [arrival_at $in_pin $corner max $edges]}]
        lappend ranked [list $delay $cell $out_name]
      }
      set done 0
      foreach item [lsort -real -decreasing -index 0 $ranked] {
        lassign $item delay cell out_name
        set inst [db_inst [cell_named $cell]]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} {
          continue
        }
        foreach kind {flavour size} {
          set twin [expr {$kind eq "flavour" ? [faster_twin $master] : [stronger $master]}]
          if {$twin eq "NULL"} {
            continue
          }
          set total [tns_by_corner]
          $inst swapMaster $twin
          set after [lindex [setup_worst [pin_named $end]] 0]
          set hold [tcl::mathfunc::min {*}[lmap c $analysis_corners {slack_at [pin_named $out_name] min $c -through}]]
          if {$after < $before + 1.0 || ![tns_kept $total [tns_by_corner]] || $hold < $patch_hold_target} {
            $inst swapMaster $master
            continue
          }
          if {$kind eq "flavour"} {
            if {$inst ni $resized && $inst ni $resized_in_place} {
              lappend resized_in_place $inst
            }
            incr swapped_for_setup
          } else {
            set index [lsearch -exact $resized_in_place $inst]
            if {$index >= 0} {
              set resized_in_place [lreplace $resized_in_place $index $index]
            }
            if {$inst ni $resized} {
              lappend resized $inst
            }
            touch_inst $inst
            incr sized_for_setup
          }
          incr changed
          set done 1
          note [format "setup: %s from %s to %s (%.1f ps stage at %s) at %s, %.1f to %.1f ps" \
            $cell [$master getName] [$twin getName] $delay $corner $end $before $after]
          break
        }
        if {$done} {
          break
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  set left 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0] {
    incr left
  }
  note "setup: $swapped_for_setup cells to a faster flavour, $sized_for_setup cells stronger, $left endpoints still short at some corner"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# PATCH_CHOOSE=1 stops here, with the repairs chosen and nothing written.
if {[info exists ::env(PATCH_CHOOSE)] && $::env(PATCH_CHOOSE)} {
  note "chosen only: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets touched"
  exit
}

# A round that adds and resizes nothing has nothing to place or route: its
# input, with any flavour swaps, is its result.
set free [concat $added $resized]
set routed_nets 0
if {![llength $free]} {
  note "nothing added or resized: [llength $resized_in_place] cells swapped in place, no net routed again"
  write_db $out/$patch_result.odb
  write_stage_report $patch_result
  write_round_summary
  exit
}

# Only new and resized cells move.
foreach inst $added {
  touch_inst $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $free && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places {}
foreach inst $free {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved_most 0.0
foreach inst $free {
  lassign [dict get $places [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved_most [expr {max($moved_most, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
  touch_inst $inst
}
global_connect
note [format "legalized %d new and %d resized cells, the furthest moved %.1f um" [llength $added] [llength $resized] $moved_most]

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/${patch_tag}_congestion.rpt

# The router can stop with DRT-1231 on a pin beside the patch that it finds
# no access point for, on a net that the patch did not touch. The error
# that the command returns holds the message's code alone, so each round's
# messages are also written to a file of their own, and the pins are read
# from there. The wires of each such pin's net are then taken off too, its
# route is planned again, and the router starts afresh; four rounds at
# most, and any other error stops the stage.
for {set round 1} {1} {incr round} {
  set round_log $out/${patch_tag}_route_round$round.log
  utl::teeFileBegin $round_log
  set failed [catch {detailed_route -output_drc $out/${patch_tag}_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1} result]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set handle [open $round_log]
  set messages [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if {$round == 4 || ![string match *DRT-1231* $result] || ![llength $pins]} {
    error $result
  }
  global_route -start_incremental
  foreach {match name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "DRT-1231 on $name, which is not in the block"
    }
    set net [$iterm getNet]
    note "round $round: no access point at $name, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # Reconnecting the pin marks its net for the incremental route.
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $out/${patch_tag}_congestion.rpt
}
set violations 0
if {[file exists $out/${patch_tag}_drc.rpt]} {
  set handle [open $out/${patch_tag}_drc.rpt]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
if {$violations} {
  write_db $out/${patch_tag}_violations.odb
  error "the patch's route left $violations violations, see $out/${patch_tag}_drc.rpt"
}
if {[check_antennas -report_file $out/${patch_tag}_antenna.rpt]} {
  error "antenna violations after the patch's route, see $out/${patch_tag}_antenna.rpt"
}

write_db $out/$patch_result.odb
write_stage_report $patch_result
set routed_nets [dict size $touched]
write_round_summary

# The routed patch is extracted and timed in a session of its own
# (eco_patch_timing.tcl): in this one, reading the new SPEF after the
# edits stopped the session with a double free.
