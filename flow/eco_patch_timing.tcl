# ============================================================================
# eco_patch_timing.tcl
# Extraction and timing of the top's routed patch (eco_patch.tcl)
# ============================================================================

# Each round of the top's patch: the patched database (eco_patch1.odb,
# then eco.odb, as PATCH_RESULT names it) is extracted and timed at both
# corners in sign-off's view of the functional mode, and the figures that
# the patch aims at are appended to its report below the patch's own
# notes.

source flow/open.tcl
source flow/corners.tcl
if {[info exists ::env(PATCH_OUT)]} {
  set out $::env(PATCH_OUT)
}
# The round's result, as eco_patch.tcl names it
set patch_result [expr {[info exists ::env(PATCH_RESULT)] ? $::env(PATCH_RESULT) : "eco"}]
open_corners $out/$patch_result.odb
set_parasitics
set rcx_rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$patch_result.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $out/$patch_result.spef
}
unset -nocomplain ::mode ::views
set ::clock_tree_built 1
read_constraints func
set_case_analysis 0 [get_ports scan_en]
write_corner_report $patch_result

set block [ord::get_db_block]
set lines {}

# Pins over a slew limit, ps, at the worst corner
proc slew_count {limit} {
  set_max_transition $limit [current_design]
  tee -variable text -quiet {report_check_types -max_slew -violators -max_count 100000 -no_line_splits}
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line]} {
      incr count
    }
  }
  return $count
}
lappend lines [format "slew: %d pins over 300 ps, %d over 320 ps" [slew_count 300.0] [slew_count 320.0]]

# Port registers' clock arrival against the mean, as in eco_patch.tcl
set inputs  [get_ports -quiet {net_in_* lsu_* ahb_*} -filter "direction == input"]
set outputs [get_ports -quiet {net_in_* net_out_* lsu_* ahb_*} -filter "direction == output"]
set names {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [$inst isCore] && [$inst findITerm CLK] ne "NULL"} {
    dict set names "[get_full_name $cell]/CLK" 1
  }
}
lassign [::clock_arrival::measure core_clk] name pins means
set worst 0.0
set worst_pin ""
set over 0
dict for {pin corners} $pins {
  set full [get_full_name $pin]
  if {![dict exists $names $full]} {
    continue
  }
  set counted 0
  dict for {corner time} $corners {
    set offset [expr {($time - [dict get $means $corner]) * 1e12}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin "$full at $corner"
    }
    if {abs($offset) > 0.05 * 1176 && !$counted} {
      incr over
      set counted 1
    }
  }
}
lappend lines [format "port skew: %d core_clk port registers, widest offset %+.1f ps (%s), %d over 58.8 ps" \
  [dict size $names] $worst $worst_pin $over]

# Each port's spread at SS, grouped as the project's port-register check
# groups them: the late rising arrival at the registers that end the
# paths from the port's inputs and begin those to its outputs
proc rise_late_ss {cell} {
  set vertex [lindex [[get_pins -of_objects $cell -filter "is_clock"] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [split [$path tag] " "] 1] eq "SS"} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}
sta::worst_slack_cmd max
foreach prefix {net_in_ net_out_ lsu_ ahb_} {
  set cells {}
  set group_inputs  [get_ports -quiet "${prefix}*" -filter "direction == input"]
  set group_outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
  if {[llength $group_inputs]} {
    lappend cells {*}[get_fanout -from $group_inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $group_outputs]} {
    lappend cells {*}[get_fanin -to $group_outputs -startpoints_only -only_cells -flat]
  }
  set times {}
  set seen {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![$inst isCore] || [$inst findITerm CLK] eq "NULL" || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set time [rise_late_ss $cell]
    if {$time eq ""} {
      error "no clock arrival at [$inst getName] at SS"
    }
    lappend times $time
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend lines [format "port spread: %s %d registers, %.1f to %.1f ps at SS, spread %.1f ps" \
    $prefix [llength $times] $low $high [expr {$high - $low}]]
}

set count 0
set worst_clock 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  set worst_clock [expr {max($worst_clock, $slew)}]
  if {$slew > 60.0} {
    incr count
  }
}
lappend lines [format "clock slew: %d register clock pins over 60 ps at SS, worst %.1f ps" $count $worst_clock]

# The worst path of each path group, and the worst of those
foreach corner $analysis_corners {
  set worst {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      error "no $delay path at $corner"
    }
    set path [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0]
    lappend worst [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]
  }
  lappend lines [format "%s: setup %.1f ps at %s, hold %.1f ps at %s" $corner {*}$worst]
}

set handle [open $out/$patch_result.rpt a]
puts $handle ""
puts $handle "patch, routed"
foreach line $lines {
  puts "eco_patch_timing: $line"
  puts $handle "  $line"
}
close $handle
