# ============================================================================
# open.tcl
# OpenROAD session start shared by every stage
# ============================================================================

set level   $::env(LEVEL)
set out     build/$level
set threads $::env(THREADS)
source flow/platform.tcl
source flow/settings/$level.tcl
set_thread_count $threads

# The ASAP7 Liberty has timing groups on output pins, which STA would
# report once for every cell.
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc open_views {checkpoint {corner SS}} {
  global tech_lef cell_lefs sram_lef sram_lib block_lefs block_libs
  if {[file extension $checkpoint] eq ".odb"} {
    read_db $checkpoint
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $sram_lef] $block_lefs] {
      read_lef $lef
    }
  }
  foreach lib [concat [corner_libs $corner] [list $sram_lib] [dict get $block_libs $corner]] {
    read_liberty $lib
  }
}

proc set_parasitics {} {
  global rc_script clock_rc_layer signal_rc_layers
  source $rc_script
  set_wire_rc -clock -layer $clock_rc_layer
  if {[llength $signal_rc_layers]} {
    set_wire_rc -signal -layers $signal_rc_layers
  }
}

# ----------------------------------------------------------------------------
# Strict constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read (a name that matches nothing, a delay on
# the wrong kind of port) stops the stage.
proc read_constraints {mode {views 0}} {
  global level
  set ::mode  $mode
  set ::views $views
  set failed [catch {tee -variable messages -quiet [list read_sdc constraints/$level.sdc]} result]
  if {$failed} {
    puts $messages
    error $result
  }
  set faults [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "constraints/$level.sdc: [llength $faults] warnings in mode $mode"
  }
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

proc write_stage_report {stage} {
  global out
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set report [open $out/$stage.rpt w]
  puts $report "stage        $stage"
  puts $report [format "cells        %d" $cells]
  puts $report [format "cell_area    %.1f um2" $cell_area]
  puts $report [format "taps         %d" $taps]
  puts $report [format "macro_area   %.1f um2" $macro_area]
  puts $report [format "core_area    %.1f um2" $core_area]
  puts $report [format "utilization  %.1f %%" $utilization]
  foreach flavour {L R SL} {
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_WELLTAP" && [string match *_ASAP7_75t_$flavour [$master getName]]} {
        incr count
      }
    }
    puts $report [format "flavour_%-4s %d (%.1f %%)" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  close $report

  if {[sta::network_is_linked] && [llength [all_clocks]]} {
    tee -file $out/$stage.rpt -append {report_worst_slack -max -digits 1}
    tee -file $out/$stage.rpt -append {report_tns -digits 1}
    tee -file $out/$stage.rpt -append {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
  }
  puts [read [open $out/$stage.rpt]]
}
