# ============================================================================
# scan.tcl
# Scan flop replacement ahead of chain stitching
# ============================================================================

source flow/open.tcl
open_views $out/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set nonscan [split [string trim [read [open $out/nonscan.txt]]] "\n"]
foreach name $nonscan {
  if {[$block findInst $name] eq "NULL"} {
    error "synchronizer flop $name not in the netlist"
  }
}

# ----------------------------------------------------------------------------
# Scan enable and tied scan inputs
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

# Every scan input is tied low until the chains are stitched. The tie net
# is left out of repair, because stitching replaces it.
set tie [odb::dbInst_create $block [$db findMaster $tie_low] scan_tie_low]
set tied_low [odb::dbNet_create $block scan_in_tied_low]
[$tie findITerm L] connect $tied_low

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN, with the same inverted output and drive.
set replaced 0
set kept     0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFFHQN* $master]} {
    continue
  }
  set name [$inst getName]
  if {$name in $nonscan} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [string map {DFFHQN SDFH} $master]] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tied_low
  incr replaced
}
global_connect

puts "scan flops $replaced, synchronizer flops kept $kept"

write_db $out/scan.odb
write_verilog $out/scan.v
read_constraints func
write_stage_report scan
