# ============================================================================
# floorplan.tcl
# Floorplan and scan targets held against a placed database
# ============================================================================
#
# Usage: openroad -exit -no_init checks/floorplan.tcl  (LEVEL and ODB in env)

set level $::env(LEVEL)
set odb   $::env(ODB)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Areas
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set macros     {}
set flops      0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match "SDF*" $name]} {
    incr flops
    incr scan_flops
  } elseif {[string match "DFF*" $name]} {
    incr flops
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Pin side of each port
proc port_side {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [expr {$y - [$die yMin]}] south \
    [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west \
    [expr {[$die xMax] - $x}] east]
  set best ""
  set nearest ""
  foreach {distance side} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

proc pin_layer_number {bterm} {
  set highest 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set number [[$box getTechLayer] getRoutingLevel]
      if {$number > $highest} {
        set highest $number
      }
    }
  }
  return $highest
}

proc check_sides {patterns side} {
  global block
  set wrong {}
  set seen 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$bterm getSigType] in {POWER GROUND}} continue
    incr seen
    if {[port_side $bterm] ne $side} {
      lappend wrong $name
    }
  }
  if {$seen == 0} {
    fail "pins $patterns: no port matches"
  } elseif {[llength $wrong]} {
    fail "pins $patterns: [llength $wrong] of $seen off the $side edge, first [lindex $wrong 0]"
  } else {
    pass "pins $patterns: $seen on the $side edge"
  }
}

proc check_pin_layers {top_level} {
  global block
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[pin_layer_number $bterm] > $top_level} {
      lappend high [$bterm getName]
    }
  }
  if {[llength $high]} {
    fail "signal pins above M$top_level: [llength $high], first [lindex $high 0]"
  } else {
    pass "signal pins on M$top_level or below"
  }
}

# Keep-outs: the flow's halo around each macro holds no standard cell
proc check_keepouts {halo} {
  global block macros dbu
  set margin_x [expr {round([lindex $halo 0] * $dbu)}]
  set margin_y [expr {round([lindex $halo 1] * $dbu)}]
  set intrusions {}
  foreach macro $macros {
    set box [$macro getBBox]
    set xl [expr {[$box xMin] - $margin_x}]
    set yl [expr {[$box yMin] - $margin_y}]
    set xh [expr {[$box xMax] + $margin_x}]
    set yh [expr {[$box yMax] + $margin_y}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $xl && [$cell xMin] < $xh && [$cell yMax] > $yl && [$cell yMin] < $yh} {
        lappend intrusions [$inst getName]
      }
    }
  }
  if {[llength $intrusions]} {
    fail "keep-outs: [llength $intrusions] standard cells inside the $halo um halo, first [lindex $intrusions 0]"
  } else {
    pass "keep-outs: [llength $macros] macros clear of cells within $halo um"
  }
}

# Slice targets
if {$level eq "bre_slice"} {
  if {$utilization < 48.0 || $utilization > 56.0} {
    fail [format "utilization %.1f%% outside 48 to 56%%" $utilization]
  } else {
    pass [format "utilization %.1f%% (target 52%%)" $utilization]
  }

  set orientations {}
  foreach macro $macros {
    lappend orientations [$macro getOrient]
  }
  if {[llength $macros] != 4} {
    fail "expected 4 SRAMs, found [llength $macros]"
  } elseif {[llength [lsort -unique $orientations]] != 1} {
    fail "SRAM orientations differ: $orientations"
  } else {
    pass "4 SRAMs, all [lindex $orientations 0]"
  }

  source flow/platform.tcl
  source flow/settings/bre_slice.tcl
  check_keepouts $sram_halo
  check_sides {reduce_* access_* response_* applied_*} south
  check_pin_layers 5
}

# Top targets
if {$level eq "bre_engine"} {
  set north {}
  set south {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "bre_slice"} continue
    if {[[$macro getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2} {
      lappend north $macro
    } else {
      lappend south $macro
    }
  }
  if {[llength $north] != 4 || [llength $south] != 4} {
    fail "expected two rows of four slices, found [llength $north] north and [llength $south] south"
  } else {
    pass "two rows of four slices"
  }
  foreach {row orientation} [list $north R0 $south MX] {
    foreach macro $row {
      if {[$macro getOrient] ne $orientation} {
        fail "[$macro getName] is [$macro getOrient], expected $orientation"
      }
    }
    set boxes [lsort -integer -index 0 [lmap macro $row {list [[$macro getBBox] xMin] [[$macro getBBox] xMax]}]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {double([lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]) / $dbu}]
      if {$gap > 12.0 || $gap < 0.0} {
        fail [format "channel of %.2f um between slices (at most 12)" $gap]
      }
    }
  }
  pass "slice orientations and channels read"
  source flow/platform.tcl
  source flow/settings/bre_engine.tcl
  check_keepouts $block_halo
  check_sides {net_*} north
  check_sides {lsu_*} south
  check_sides {ahb_*} west
  check_pin_layers 7
}

# Scan flops and their enable
# The enable may pass through the buffers that repair added.
proc source_port {net} {
  global source_of
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists source_of($name)]} {
    return $source_of($name)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [$bterm getName]
    }
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      # Buffers, and the kit's HB delay cells, which buffer as well: hold
      # repair put one on the top's scan_en tree (r44).
      if {[string match "BUF*" [[$driver getMaster] getName]] || [string match "HB*" [[$driver getMaster] getName]]} {
        set found [source_port [[$driver findITerm A] getNet]]
      }
    }
  }
  set source_of($name) $found
  return $found
}

set loose {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  fail "scan enable: [llength $loose] scan flops not on scan_en, first [lindex $loose 0]"
} else {
  pass "scan enable: every scan flop on scan_en"
}

# Chains written by the place stage: count, length and every scan flop once
proc check_chains {expected} {
  global block odb scan_flops
  # The final database lies one folder below the place stage's chain file
  set path [file join [file dirname $odb] chains.txt]
  if {![file exists $path] && [file tail [file dirname $odb]] eq "final"} {
    set path [file join [file dirname [file dirname $odb]] chains.txt]
  }
  if {![file exists $path]} {
    fail "chains: $path is missing"
    return
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set longest 0
  set chained {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    set length [expr {[llength $fields] - 1}]
    if {$length > $longest} {
      set longest $length
    }
    foreach name [lrange $fields 1 end] {
      dict incr chained [string map {\\ {}} $name]
    }
  }
  set repeated [llength [lsearch -all -not [dict values $chained] 1]]
  set tied 0
  foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set net [[$inst findITerm SI] getNet]
    if {![dict exists $chained $name] || $net eq "NULL" || [$net getName] eq "scan_in_tied_low"} {
      incr tied
    }
  }
  if {[llength $lines] != $expected} {
    fail "chains: [llength $lines] in $path, expected $expected"
  } elseif {$longest > 600} {
    fail "chains: longest holds $longest flops, more than 600"
  } elseif {$repeated || $tied || [dict size $chained] != $scan_flops} {
    fail "chains: [dict size $chained] flops chained of $scan_flops, $repeated repeated, $tied scan flops unchained or tied"
  } else {
    pass "chains: $expected, longest $longest flops, all $scan_flops scan flops chained"
  }
}

# Routing layers of the flow's settings
proc check_signal_layers {top} {
  global signal_layers
  if {![info exists signal_layers]} {
    fail "routing layers: the settings give no signal_layers"
  } elseif {[lindex [split $signal_layers -] end] ne $top} {
    fail "routing layers: signals routed on $signal_layers, top layer must be $top"
  } else {
    pass "routing layers: signals on $signal_layers"
  }
}

if {$level eq "bre_slice"} {
  check_chains 7
  check_signal_layers M5
}
if {$level eq "bre_engine"} {
  check_chains 10
  check_signal_layers M7
}

set plain [expr {$flops - $scan_flops}]
puts [format "info flops %d, scan flops %d, plain flops %d" $flops $scan_flops $plain]
if {$scan_flops == 0} {
  fail "no scan flops"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
