# ============================================================================
# flat_hold.tcl
# Hold of the top's endpoints in flat timing, for the ECO stage's patch
# ============================================================================
#
# Usage: sta -no_init -exit flow/flat_hold.tcl, one corner a session, with
# CORNER, TOP_NETLIST, TOP_SPEF, BLOCK_NETLIST, BLOCK_SPEF, LIBERTY_DIR and
# RESULT in env
#
# The top's port budgets count from the mean clock arrival of the clock's
# registers. With the slices as views that mean is over the top's own
# registers; with every slice netlist it is over the slices' registers too,
# which the tree clocks earlier. An input register of the top then meets
# hold in the stage's view and misses it in flat timing by the difference
# (r50 at SS: 501.7 ps in flat timing against 541.8 ps in the view). This
# session times the routed top flat, with the functional mode's
# constraints as checks/flat_timing.tcl reads them, and writes each of the
# top's endpoints whose hold slack is under 40 ps with its hold and setup
# slacks, so that the patch can take flat timing's figure where it is the
# lower.

# The ASAP7 Liberty has timing groups on output pins, which STA would
# report once for every cell.
suppress_msg 1212

set corner   $::env(CORNER)
# Endpoints up to this slack are written, ps: the patch's clock moves
# spend up to about 20 ps of hold before its hold repair.
set limit    40.0
set top      bre_engine
set block    bre_slice
set instances {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

foreach name {TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEF} {
  if {![file readable $::env($name)]} {
    error "missing file: $name $::env($name)"
  }
}

# Any warning or error while a file is read stops the session: a name that
# matches nothing would leave paths out.
proc strictly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  set faults [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {$failed || [llength $faults]} {
    puts $text
    error "[lindex $script 0]: [expr {$failed ? $error : [lindex $faults 0]}]"
  }
}

# The same copy of the sequential Liberty as checks/flat_timing.tcl reads:
# without the condition on the ICG's falling-only arc, which in OpenSTA
# disables the default arc and leaves gated registers untimed.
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
  error "link of $top failed"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $block || ![get_property $cell is_hierarchical]} {
    error "$instance does not stand in $top as the netlist of $block"
  }
}

strictly {read_spef $::env(TOP_SPEF)}
foreach instance $instances {
  strictly {read_spef -path $instance $::env(BLOCK_SPEF)}
}

# The functional mode as sign-off reads it, with the tree built
set ::mode func
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
strictly {read_sdc constraints/$top.sdc}
set_propagated_clock [all_clocks]

# The slice's derates of its SRAM view, as the slice reads them
set handle [open constraints/$block.sdc]
set derates [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*set_timing_derate .*get_lib_cells}]
close $handle
if {![llength $derates]} {
  error "constraints/$block.sdc derates no library cell"
}
foreach line $derates {
  eval $line
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The top's own cells have no hierarchy in their names; a slice's pins
# begin with its instance.
# Only the top's own endpoints are written: a slice's pins, whose names
# begin with its instance, are not the patch's to repair. A search frees
# the path ends of the one before, so the endpoints are read out before
# their setup is searched.
set found {}
set inside 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
  set name [get_full_name [$end pin]]
  if {[lsearch -exact $instances [lindex [split $name /] 0]] >= 0} {
    incr inside
    continue
  }
  lappend found $name [sta::time_sta_ui [$end slack]]
}
set lines {}
foreach {name hold} $found {
  set pin [get_pins -quiet [list $name]]
  if {![llength $pin]} {
    set pin [get_ports [list $name]]
  }
  set setup_paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  set setup [expr {[llength $setup_paths] ? [sta::time_sta_ui [[lindex $setup_paths 0] slack]] : 1e9}]
  lappend lines [format "%s %.1f %.1f" [list $name] $hold $setup]
}
set handle [open $::env(RESULT).new w]
puts $handle "# flat hold at $corner: endpoint, hold slack ps, setup slack ps; the top's endpoints under $limit ps"
foreach line $lines {
  puts $handle $line
}
close $handle
file rename -force $::env(RESULT).new $::env(RESULT)
puts "flat hold $corner: [llength $lines] of the top's endpoints under $limit ps ($inside inside the slices), worst [expr {[llength $found] ? [format %.1f [lindex $found 1]] : {-}}] ps"
