# ============================================================================
# vt_share.tcl
# SLVT share of standard cells at one level
# ============================================================================
#
# Usage, from the repository root:
#   ODB=build/bre_slice/global.odb openroad -exit -no_init checks/vt_share.tcl
#   NETLIST=build/bre_slice/synth.v yosys -q -c checks/vt_share.tcl
# TOP names the top module of a netlist that holds more than one.

set slvt_limit 0.32

# ----------------------------------------------------------------------------
# Masters of every instance
# ----------------------------------------------------------------------------

# Each entry is a master name and its instance count
set masters [dict create]
set macros  0

if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  read_db $source
  set block [ord::get_db_block]
  set design [$block getName]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    dict incr masters [$master getName]
  }
} elseif {[info exists ::env(NETLIST)]} {
  set source $::env(NETLIST)
  yosys read_verilog $source
  if {[info exists ::env(TOP)]} {
    yosys hierarchy -top $::env(TOP)
  } else {
    yosys hierarchy -auto-top
  }
  yosys flatten
  yosys hierarchy

  # Kit cells are not defined in the netlist, so they stay as cells of their
  # own type and stat lists them by master name.
  set report [file tempfile report_path .json]
  close $report
  yosys tee -q -o $report_path stat -json
  set report [open $report_path]
  set text [read $report]
  close $report
  file delete $report_path

  regexp {"modules":\s*\{\s*"\\\\?([^"]+)"} $text -> design
  regexp {"num_cells_by_type":\s*\{([^\}]*)\}} $text -> by_type
  # Flattening leaves a scope marker cell for every module instance
  foreach {-> name count} [regexp -all -inline {"([^"]+)":\s*([0-9]+)} $by_type] {
    if {$name ne "\$scopeinfo"} {
      dict incr masters $name $count
    }
  }
} else {
  puts "vt_share: set ODB or NETLIST"
  exit 1
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

set flavours {R RVT L LVT SL SLVT SRAM SRAM}
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set unknown  {}

dict for {name count} $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical $count
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} {
    dict incr counts $suffix $count
  } elseif {![string match *_ASAP7_75t_* $name] && [string index $name 0] ne "\$"} {
    incr macros $count
  } else {
    lappend unknown $name
  }
}

set cells 0
dict for {suffix count} $counts {
  incr cells $count
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "vt_share $design ($source)"
puts [format "  %-8s %8s %8s" flavour cells share]
foreach {suffix label} $flavours {
  set count [dict get $counts $suffix]
  set share [expr {$cells > 0 ? 100.0 * $count / $cells : 0.0}]
  puts [format "  %-8s %8d %7.1f%%" $label $count $share]
}
puts [format "  %-8s %8d" total $cells]
puts "  left out: $macros macros and blocks, $physical taps, fillers and decaps"

if {[llength $unknown] > 0} {
  puts "vt_share: FAIL, masters of no known flavour: [join $unknown { }]"
  exit 1
}
if {$cells == 0} {
  puts "vt_share: FAIL, no standard cells found"
  exit 1
}
set slvt_share [expr {double([dict get $counts SL]) / $cells}]
set verdict [expr {$slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
puts [format "vt_share: %s, SLVT %.1f%% of %d cells, limit %.0f%%" \
  $verdict [expr {100.0 * $slvt_share}] $cells [expr {100.0 * $slvt_limit}]]
if {$verdict ne "pass"} {
  exit 1
}
