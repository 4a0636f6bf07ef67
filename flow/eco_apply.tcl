# ============================================================================
# eco_apply.tcl
# Threshold swaps made on the routed database
# ============================================================================

source flow/open.tcl
source flow/corners.tcl
open_corners $out/route.odb
set block [ord::get_db_block]

# The router's callback must be set up before a swap, and nothing here
# updates its routes, so every wire stays as routed.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set handle [open $out/eco_swaps.txt]
set count 0
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  # Names keep their escapes, so the line is split and not read as a list
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_swaps.txt: no cell $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_swaps.txt: $name would change outline from [$old getName] to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "eco: $count swaps made"

# ----------------------------------------------------------------------------
# Wires kept
# ----------------------------------------------------------------------------

set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
if {$unwired} {
  error "$unwired signal nets have lost their wires"
}

write_db $out/eco.odb
write_stage_report eco

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# Sign-off's view of the functional mode, as in eco.tcl
set_parasitics
set rcx_rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $out/eco.spef
}
unset -nocomplain ::mode ::views
set ::clock_tree_built 1
# Sign-off times one corner a session, and the top's SDC takes its scan
# ports' delays from that corner's mean clock arrival, which a session of
# both corners cannot give. There the flow's own view serves, with scan_en
# held low as sign-off holds it: the scan ports' delays then count from the
# register nearest the mean rather than from the mean itself, and the flow
# bounds scan_en's tree, which the held value leaves out.
set handle [open constraints/$level.sdc]
set sdc_text [read $handle]
close $handle
if {[llength $analysis_corners] > 1 && [string match *mean_clock_arrival* $sdc_text]} {
  read_constraints func
  set_case_analysis 0 [get_ports scan_en]
} else {
  read_sdc constraints/$level.sdc
}
write_corner_report eco
