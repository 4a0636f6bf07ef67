# ============================================================================
# spoil_floorplan.tcl
# Writes a spoiled copy of a placed slice
# ============================================================================

set odb   $::env(ODB)
set spoil $::env(SPOIL)
set out   $::env(OUT)

read_db $odb
set block [ord::get_db_block]
set macro ""
set flop  ""
foreach inst [$block getInsts] {
  if {$macro eq "" && [[$inst getMaster] isBlock]} {
    set macro $inst
  }
  if {$flop eq "" && [string match "SDF*" [[$inst getMaster] getName]]} {
    set flop $inst
  }
}

switch $spoil {
  turned_sram {
    $macro setPlacementStatus PLACED
    $macro setOrient MX
  }
  cell_in_keepout {
    set box [$macro getBBox]
    $flop setLocation [expr {[$box xMax] + 10}] [$box yMin]
  }
  loose_enable {
    [$flop findITerm SE] disconnect
  }
  loose_chain {
    [$flop findITerm SI] disconnect
  }
}

write_db $out/$spoil.odb
