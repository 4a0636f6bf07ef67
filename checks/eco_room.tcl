# ============================================================================
# eco_room.tcl
# Room for the ECO in the closed slice
# ============================================================================
#
# Usage: openroad -exit -no_init checks/eco_room.tcl  (ODB in env; SPEF
# optional, else placement estimates)

# Limits of the Egersund-BRE Specification, section 12.1
set free_limit   10.0
set slack_limit  60.0

# The window is the box of the issue unit's registers, grown on each side
set window_grow  10.0

set level bre_slice
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "ECO ROOM CHECK FAIL ($failures)"
    exit 1
  }
  puts "ECO ROOM CHECK PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/settings/$level.tcl
suppress_message STA 1212

set source $::env(ODB)
if {![file readable $source]} {
  fail "missing file $source"
  finish
}
read_db $source
foreach lib [concat [corner_libs SS] [list $sram_lib]] {
  read_liberty $lib
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Free sites beside the issue unit
# ----------------------------------------------------------------------------

set left   Inf
set bottom Inf
set right  -Inf
set top    -Inf
foreach inst [$block getInsts] {
  if {[string match u_issue.* [$inst getName]]} {
    set box [$inst getBBox]
    set left   [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right  [expr {max($right, [$box xMax])}]
    set top    [expr {max($top, [$box yMax])}]
  }
}
if {$left == Inf} {
  fail "no register of u_issue in $source"
  finish
}
set grow   [ord::microns_to_dbu $window_grow]
set left   [expr {$left - $grow}]
set bottom [expr {$bottom - $grow}]
set right  [expr {$right + $grow}]
set top    [expr {$top + $grow}]

proc overlap {box} {
  global left bottom right top
  set dx [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
  set dy [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Filler is free. Every other cell, taps included, occupies its sites.
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [overlap [$row getBBox]]}]
}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match FILLER* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + [overlap [$inst getBBox]]}]
}
if {$row_area <= 0.0} {
  fail "no rows in the window around u_issue"
  finish
}
set free [expr {100.0 * (1.0 - $used_area / $row_area)}]
set window [format "%.1f %.1f %.1f %.1f um" \
  [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]]
if {$free < $free_limit} {
  fail [format "free sites: %.1f%% against %.1f%% in %s" $free $free_limit $window]
} else {
  pass [format "free sites: %.1f%% in %s" $free $window]
}

# ----------------------------------------------------------------------------
# Setup slack of the paths that the ECO lengthens
# ----------------------------------------------------------------------------

set ::mode func
set ::views 0
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $rc_script
  estimate_parasitics -placement
}

# Queue-ready paths run through the gates that read the head's hold
# register, which the ECO widens, and SRAM address paths end at the macros.
set hold_register NULL
foreach inst [$block getInsts] {
  if {[lindex [split [$inst getName] \$] 0] eq "u_issue.head_hold"} {
    set hold_register $inst
  }
}
set queue_pins {}
if {$hold_register ne "NULL"} {
  foreach iterm [[[$hold_register findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend queue_pins {*}[get_pins $name/[[$output getMTerm] getName]]
      }
    }
  }
}
set address_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "direction == input && name =~ addr_in*"]

foreach {group selection} [list queue_ready [list -through $queue_pins] sram_address [list -to $address_pins]] {
  if {![llength [lindex $selection 1]]} {
    fail "$group: no pins to time"
    continue
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
  if {![llength $ends]} {
    fail "$group: no timed path"
    continue
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  if {$slack < $slack_limit} {
    fail [format "%s: setup slack %.1f ps against %.1f ps at SS" $group $slack $slack_limit]
  } else {
    pass [format "%s: setup slack %.1f ps at SS" $group $slack]
  }
}

finish
