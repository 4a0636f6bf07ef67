# ============================================================================
# stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A constant on a scan output comes from a tie cell, often through a
# buffer. Each driver is removed once nothing else loads its output.
proc remove_constant_driver {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
    error "scan output driven by [$inst getName] ($master), not by a constant"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        remove_constant_driver $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Chain ports of this level
# ----------------------------------------------------------------------------

# A scan input that already has loads feeds a partition instance, which
# carries that partition's own chain through to the matching scan output.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    continue
  }
  lappend chain_ports $index
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]

set handle [open rtl/bre_pkg.sv]
set package [read $handle]
close $handle
set constant [dict get {bre_slice SLICE_SCAN_CHAINS bre_engine TOP_SCAN_CHAINS} $level]
regexp "$constant\\s*=\\s*(\\d+)" $package -> planned_chains
if {$chain_count != $planned_chains} {
  error "$chain_count scan inputs of $level are open, $constant is $planned_chains"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set handle [open $out/nonscan.txt]
set nonscan [split [string trim [read $handle]] "\n"]
close $handle
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[$inst getName] in $nonscan} {
      error "synchronizer flop [$inst getName] has a scan twin"
    }
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Chain regions
# ----------------------------------------------------------------------------

# The flops are cut into balanced slabs across the longer side of their
# spread, one chain a slab. Inside its slab a chain runs a serpentine of an
# even number of lanes, so that it starts and ends on the side of its pins.
set xs [lmap flop $flops {lindex $flop 1}]
set ys [lmap flop $flops {lindex $flop 2}]
set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
if {$spread_x >= $spread_y} {
  set across 1
  set along  2
} else {
  set across 2
  set along  1
}

# Chains take the slabs in the order of their pins along the same axis
set pin_places {}
foreach index $chain_ports {
  set pin_in  [center [$block findBTerm "scan_in\[$index\]"]]
  set pin_out [center [$block findBTerm "scan_out\[$index\]"]]
  set place {}
  foreach axis {0 1} {
    lappend place [expr {([lindex $pin_in $axis] + [lindex $pin_out $axis]) / 2}]
  }
  lappend pin_places [list $index {*}$place]
}
set pin_places [lsort -integer -index $across [lsort -integer -index 0 $pin_places]]

set flops [lsort -integer -index $across $flops]
set chains {}
set first 0
for {set slab 0} {$slab < $chain_count} {incr slab} {
  set last [expr {($slab + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set first [expr {$last + 1}]
  lassign [lindex $pin_places $slab] index pin_x pin_y
  set pin [list {} $pin_x $pin_y]

  set low_across  [tcl::mathfunc::min {*}[lmap flop $members {lindex $flop $across}]]
  set high_across [tcl::mathfunc::max {*}[lmap flop $members {lindex $flop $across}]]
  set low_along   [tcl::mathfunc::min {*}[lmap flop $members {lindex $flop $along}]]
  set high_along  [tcl::mathfunc::max {*}[lmap flop $members {lindex $flop $along}]]
  set width  [expr {max(1, $high_across - $low_across)}]
  set length [expr {max(1, $high_along - $low_along)}]

  # Lane width near the square root of three times the area per flop
  set lane_width [expr {sqrt(3.0 * $width * $length / [llength $members])}]
  set lanes [expr {max(2, 2 * round($width / $lane_width / 2.0))}]

  # Lane zero is the one nearest the pins, and every lane pair leaves from
  # and returns to the pin end of the slab.
  set pin_low_across [expr {abs([lindex $pin $across] - $low_across) <= abs([lindex $pin $across] - $high_across)}]
  set pin_low_along  [expr {abs([lindex $pin $along] - $low_along) <= abs([lindex $pin $along] - $high_along)}]
  set placed {}
  foreach flop $members {
    set offset [expr {$pin_low_across ? [lindex $flop $across] - $low_across : $high_across - [lindex $flop $across]}]
    set lane [expr {min($lanes - 1, int($lanes * double($offset) / $width))}]
    set depth [expr {$pin_low_along ? [lindex $flop $along] - $low_along : $high_along - [lindex $flop $along]}]
    if {$lane % 2} {
      set depth [expr {-$depth}]
    }
    lappend placed [list [lindex $flop 0] $lane $depth]
  }
  set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $placed]] {lindex $flop 0}]
  lappend chains [list $index $order]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop's domain is the port that its clock comes from, traced back
# through clock gates and buffers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  error "clock of [$inst getName] not traced to a port"
}

# A chain that holds flops of several domains takes them domain by domain,
# each in its serpentine order, so that it changes clock as few times as
# it can. A lockup latch stands at each change. The scan ports are timed
# against the scan clock's domain, so a chain begins and ends in that
# domain: the other domains' flops go between two parts of its own, cut
# where the detour to them is shortest. A chain of r18 that ended in the
# fabric domain drove its scan output across the crossing, which sign-off's
# crossing check fails.
set scan_domain core_clk

proc flop_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set domain_of [dict create]
set reordered {}
foreach chain $chains {
  lassign $chain index order
  set groups [dict create]
  foreach inst $order {
    set domain [clock_domain $inst]
    dict set domain_of $inst $domain
    dict lappend groups $domain $inst
  }
  set sizes {}
  dict for {domain members} $groups {
    if {$domain ne $scan_domain} {
      lappend sizes [list $domain [llength $members]]
    }
  }
  set others {}
  foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]] {
    lappend others {*}[dict get $groups [lindex $entry 0]]
  }
  if {![dict exists $groups $scan_domain]} {
    error "scan chain $index holds no flop of $scan_domain"
  }
  set own [dict get $groups $scan_domain]
  if {![llength $others]} {
    lappend reordered [list $index $own]
    continue
  }
  if {[llength $own] < 2} {
    error "scan chain $index holds [llength $own] flop of $scan_domain, too few to begin and end it"
  }
  # The cut after own flop k costs the two jumps into and out of the others
  # less the step from flop k to flop k + 1 that they replace.
  set best 0
  set best_cost {}
  set first [lindex $others 0]
  set last [lindex $others end]
  for {set k 0} {$k < [llength $own] - 1} {incr k} {
    set before [lindex $own $k]
    set after [lindex $own [expr {$k + 1}]]
    set cost [expr {[flop_distance $before $first] + [flop_distance $last $after] - [flop_distance $before $after]}]
    if {$best_cost eq {} || $cost < $best_cost} {
      set best $k
      set best_cost $cost
    }
  }
  lappend reordered [list $index [concat [lrange $own 0 $best] $others [lrange $own [expr {$best + 1}] end]]]
}
set chains $reordered

set lockup_cells {DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_R}
set lockup_master NULL
foreach name $lockup_cells {
  set lockup_master [[ord::get_db] findMaster $name]
  if {$lockup_master ne "NULL"} {
    break
  }
}

# The latch is open while its launching flop's clock is low, so the next
# flop, on the other clock, sees the bit half a cycle later.
proc insert_lockup {index count launch net} {
  global block lockup_master
  if {$lockup_master eq "NULL"} {
    error "no lockup latch master for a change of clock in scan chain $index"
  }
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$count"]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set out [odb::dbNet_create $block "scan_lockup_${index}_${count}_Q"]
  [$latch findITerm Q] connect $out
  return [list $latch $out]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set tied_low [$block findNet scan_in_tied_low]
$tied_low setDoNotTouch 0

set chain_file [open $out/chains.txt w]
set lockup_file [open $out/lockups.txt w]
set total_wire 0
set lockup_count 0
foreach chain $chains {
  lassign $chain index order

  # Constant on the scan output
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied_net [$scan_out getNet]
  foreach iterm [$tied_net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_constant_driver [$iterm getInst]
    }
  }
  if {[llength [$tied_net getITerms]]} {
    error "scan_out\[$index\] still has loads after its constant was removed"
  }

  # Scan input, flop to flop, scan output
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set previous [center $scan_in]
  set wire 0
  set launch NULL
  set count 0
  foreach inst $order {
    if {$launch ne "NULL" && [dict get $domain_of $launch] ne [dict get $domain_of $inst]} {
      lassign [insert_lockup $index $count $launch $net] latch net
      puts $lockup_file "$index [$latch getName] [$launch getName] [$inst getName]"
      incr count
      incr lockup_count
    }
    set launch $inst
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set here [center $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
    set net [output_net $inst QN]
  }
  $scan_out disconnect
  odb::dbNet_destroy $tied_net
  $scan_out connect $net
  set here [center $scan_out]
  set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
  set total_wire [expr {$total_wire + $wire}]

  puts $chain_file "$index [join [lmap inst $order {$inst getName}]]"
  puts [format "scan chain %2d  %4d flops  %8.1f um" $index [llength $order] [ord::dbu_to_microns $wire]]
}
close $chain_file
close $lockup_file
if {$lockup_count} {
  global_connect
}

# ----------------------------------------------------------------------------
# Tie removal and checks
# ----------------------------------------------------------------------------

if {[llength [$tied_low getITerms]] != 1} {
  error "scan flops left on scan_in_tied_low"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tied_low

set chained 0
foreach chain $chains {
  incr chained [llength [lindex $chain 1]]
}
if {$chained != $flop_count} {
  error "$chained of $flop_count scan flops are in chains"
}
set longest [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]
puts [format "scan chains %d, flops %d, longest %d, wire %.1f um, lockup latches %d" $chain_count $flop_count \
  $longest [ord::dbu_to_microns $total_wire] $lockup_count]

# Chain length limit
if {$longest > 600} {
  error "longest scan chain has $longest flops, more than 600"
}
