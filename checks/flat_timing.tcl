# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every slice netlist
# ============================================================================
#
# Usage: sta -no_init -exit checks/flat_timing.tcl  (checks/flat_timing.sh
# sets the environment, one mode and one corner a session)

set failures 0

# The ASAP7 Liberty has timing groups on output pins, which STA would
# report once for every cell.
suppress_msg 1212

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

# Runs a script in the caller's scope and returns what it printed
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $error"
  }
  return $text
}

# Every line of captured output that warns or errors, each printed once
proc faults_in {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts $line
      lappend found $line
    }
  }
  return $found
}

proc result {setup_wns setup_tns hold_wns setup_end hold_end} {
  global mode corner failures
  set verdict [expr {$failures ? "FAIL" : "pass"}]
  set handle [open $::env(RESULT) w]
  puts $handle [list $mode $corner $setup_wns $setup_tns $hold_wns $setup_end $hold_end $verdict]
  close $handle
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode      $::env(MODE)
set corner    $::env(CORNER)
set top       $::env(TOP)
set block     $::env(BLOCK)
set instances $::env(INSTANCES)

set missing 0
foreach name {TOP_NETLIST BLOCK_NETLIST TOP_SPEF BLOCK_SPEF SDC BLOCK_SDC} {
  if {![file readable $::env($name)]} {
    fail "missing file: $name $::env($name)"
    incr missing
  }
}
if {$missing} {
  result - - - - -
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# An ICG held open by scan_en in shift passes no rising edge in OpenSTA,
# because the condition on its falling-only arc disables the default arc,
# and every gated register would go untimed. Each session therefore reads
# a copy of the sequential Liberty without that condition.
proc mended_liberty {lib} {
  if {[file extension $lib] ne ".lib"} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  file mkdir $::env(LIBERTY_DIR)
  set copy [file join $::env(LIBERTY_DIR) [file tail $lib]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

source flow/platform.tcl
foreach lib [concat [corner_libs $corner] [list $sram_lib]] {
  read_liberty [mended_liberty $lib]
}

read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $top]} {
  fail "link of $top failed"
  result - - - - -
  exit 1
}

# Each named instance must stand in the top as the block's own netlist,
# never as an empty box that would hide its paths.
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "instance $instance is missing from $::env(TOP_NETLIST)"
  } elseif {[get_property $cell ref_name] ne $block} {
    fail "instance $instance is a [get_property $cell ref_name], not $block"
  } elseif {![get_property $cell is_hierarchical]} {
    fail "instance $instance has no netlist of $block"
  }
}
set copies [get_cells -quiet -filter "ref_name == $block" *]
if {[llength $copies] != [llength $instances]} {
  fail "$top holds [llength $copies] copies of $block, expected [llength $instances]"
}
if {$failures} {
  result - - - - -
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set messages [captured {read_spef $::env(TOP_SPEF)}]
foreach instance $instances {
  append messages "\n" [captured {read_spef -path $instance $::env(BLOCK_SPEF)}]
}
set spef_faults [faults_in $messages]
if {[llength $spef_faults]} {
  fail "read_spef: [llength $spef_faults] warnings or errors"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC takes its mode from ::mode and adds the budgets' reference pins
# once it knows that the tree is built.
set ::mode $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set sdc_faults [faults_in [captured {read_sdc $::env(SDC)}]]
if {[llength $sdc_faults]} {
  fail "read_sdc $::env(SDC): [llength $sdc_faults] warnings or errors"
}
set_propagated_clock [all_clocks]

# The top's SDC leaves the SRAM inside the slices at its typical view, so
# the slice's own derate of that view is applied here, as the slice reads it.
set handle [open $::env(BLOCK_SDC)]
set derates [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*set_timing_derate .*get_lib_cells}]
close $handle
if {![llength $derates]} {
  fail "$::env(BLOCK_SDC) derates no library cell"
}
foreach line $derates {
  eval $line
}
if {[llength $sdc_faults] || ![llength $derates]} {
  result - - - - -
  exit 1
}

# ----------------------------------------------------------------------------
# Annotation and constrained endpoints
# ----------------------------------------------------------------------------

# An input port that drives nothing has no wire, so the extraction writes
# no net for it and the report lists it as unannotated. Such ports are
# named and counted apart; any other unannotated driver fails.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
puts $annotation
set unloaded {}
if {![regexp {Found (\d+) unannotated drivers\.\n((?:[^\n]+\n)*?)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]
    || [llength [split [string trim $listed] "\n"]] != $unannotated} {
  fail "report_parasitic_annotation: unread output"
} else {
  foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet $name]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend unloaded $name
      }
    }
  }
  set wired [expr {$unannotated - [llength $unloaded]}]
  if {[llength $unloaded]} {
    puts "note: [llength $unloaded] input ports drive nothing and have no parasitics: [join $unloaded { }]"
  }
  if {$wired + $partial > 0} {
    fail "$wired nets without parasitics, $partial partly annotated"
  } else {
    pass "every net with a load annotated ([llength $unloaded] input ports without load)"
  }
}

set unconstrained [captured {check_setup -verbose -unconstrained_endpoints}]
puts $unconstrained
set lines [lsearch -all -inline -regexp [split $unconstrained "\n"] {\S}]
if {![llength $lines]} {
  pass "no unconstrained endpoints"
} elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
  fail "$count unconstrained endpoints"
} else {
  fail "check_setup: unread output, first line [lindex $lines 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_end {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list - -]
  }
  set end [lindex $ends 0]
  return [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]]]
}

report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}
report_tns -digits 1

lassign [worst_end max] setup_end setup_slack
lassign [worst_end min] hold_end hold_slack
set setup_wns [format %.1f [worst_slack -max]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_wns  [format %.1f [worst_slack -min]]

if {$setup_end eq "-" || $hold_end eq "-"} {
  fail "no timed path in mode $mode at $corner"
}
if {$setup_wns < 0} {
  fail "setup $mode $corner: WNS $setup_wns ps, TNS $setup_tns ps, worst at $setup_end"
} else {
  pass "setup $mode $corner: WNS $setup_wns ps"
}
if {$hold_wns < 0} {
  fail "hold $mode $corner: WNS $hold_wns ps, worst at $hold_end"
} else {
  pass "hold $mode $corner: WNS $hold_wns ps"
}

result $setup_wns $setup_tns $hold_wns $setup_end $hold_end
if {$failures} {
  puts "FLAT TIMING FAIL $mode $corner ($failures)"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
