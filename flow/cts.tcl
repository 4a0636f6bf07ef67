# ============================================================================
# cts.tcl
# Clock tree, timing repair at both corners
# ============================================================================

source flow/open.tcl
source flow/corners.tcl
open_corners $out/place.odb
set_parasitics
read_constraints func
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off the clock net here
# and joined to the nearest register leaf once the tree is built.
set leaf_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $leaf_clock_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend leaf_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# A level may add steps of its own around the tree, in cts_LEVEL.tcl:
# before_tree ahead of the builder, after_tree once the macros hang on it.
if {[file exists flow/cts_$level.tcl]} {
  source flow/cts_$level.tcl
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

if {[info procs before_tree] ne ""} {
  before_tree
}

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr $clock_ndr -dont_use_dummy_load

# A leaf counts when only tree buffers stand between it and the root, so
# that a macro never lands behind a clock gate.
proc ungated_leaf {net root} {
  global clock_buffer
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} {
    return 0
  }
  while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $clock_buffer} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return [expr {$net eq $root}]
}

# Delay buffers that balance the gated branches also drive a few registers,
# but arrive late, so only the builder's leaf buffers are candidates.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_nets [[$inst findITerm Y] getNet]
  }
}

foreach {iterm root} $leaf_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaf NULL
  set best 1e30
  foreach net $leaf_nets {
    if {![ungated_leaf $net $root]} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  if {$leaf eq "NULL"} {
    error "no ungated leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $leaf
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

if {[info procs after_tree] ne ""} {
  after_tree
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------------

# The SDC sets its port delays against the registers' mean clock arrival,
# so it is read again once the clocks are propagated.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/cts.odb
write_stage_report cts
write_corner_report cts
