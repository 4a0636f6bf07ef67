# ============================================================================
# corners.tcl
# Slow and fast corners in one session
# ============================================================================

# Setup binds at SS and hold is repaired at SS and FF, so every stage from
# the clock tree on loads both corners.
set analysis_corners {SS FF}

proc open_corners {checkpoint} {
  global analysis_corners sram_lib block_libs dont_use_cells
  read_db $checkpoint
  define_corners {*}$analysis_corners
  foreach corner $analysis_corners {
    foreach lib [concat [corner_libs $corner] [list $sram_lib] [dict get $block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $dont_use_cells
}

# ----------------------------------------------------------------------------
# Corner report
# ----------------------------------------------------------------------------

# Appends setup and hold of each corner, and the tree's skew and latency,
# to the stage report that write_stage_report started.
proc write_corner_report {stage} {
  global out analysis_corners
  set file $out/$stage.rpt
  set report [open $file a]
  puts $report ""
  foreach corner $analysis_corners {
    foreach {check delay} {setup max hold min} {
      tee -variable path -quiet [list report_checks -path_delay $delay -scenes $corner -format end -digits 1]
      puts $report "$check $corner"
      puts $report [string trim $path]
    }
  }
  close $report
  tee -file $file -append {report_tns -max -digits 1}
  foreach corner $analysis_corners {
    tee -file $file -append [list report_clock_skew -setup -scenes $corner -digits 1]
    tee -file $file -append [list report_clock_skew -hold -scenes $corner -digits 1]
    tee -file $file -append [list report_clock_latency -scenes $corner -digits 1]
  }
  foreach corner $analysis_corners {
    tee -file $file -append [list report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1]
  }
}
