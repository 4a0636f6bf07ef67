# ============================================================================
# port_registers.tcl
# Port registers and their clock insertion delay
# ============================================================================
#
# Usage: openroad -exit -no_init checks/port_registers.tcl  (LEVEL and ODB in
# env, or NETLIST for a Verilog netlist; PARTS=structure leaves out the
# insertion delay, which needs a built clock tree; SPEF, SDC and PORT_GROUPS
# optional)

# Every port budget counts from the mean clock arrival at the registers, and
# sign-off holds each port register within 30 ps of that mean. A group whose
# registers spread by more than 60 ps can't have all of them inside that
# window, so the group is failed here first.
set spread_limit 60.0

# Logic ahead of an input's register is judged by the port budgets, so the
# walk only has to find the register. The deepest input today passes four
# cells (the queue's occupancy count); a walk past eight is failed as a path
# that never meets a register. Buffers and inverters are not counted.
set logic_limit 8

set level $::env(LEVEL)
set parts [expr {[info exists ::env(PARTS)] ? $::env(PARTS) : "structure latency"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/settings/$level.tcl
suppress_message STA 1212

if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
} else {
  set source $::env(NETLIST)
}
if {![file readable $source]} {
  fail "missing file $source"
  puts "PORT REGISTER CHECK FAIL ($failures)"
  exit 1
}
if {[info exists ::env(ODB)]} {
  read_db $source
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $sram_lef]] {
    read_lef $lef
  }
  read_verilog $source
  link_design $level
}
set block [ord::get_db_block]

# Cell kinds by master name
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {kind patterns} {
    buffer   {BUF* HB*}
    inverter {INV*}
    flop     {DFF* SDF* ASYNC_DFF*}
    gate     {ICG*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  return logic
}

proc signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $io} {
      lappend found $iterm
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc describe {iterm} {
  set inst [$iterm getInst]
  return "[iterm_name $iterm] ([[$inst getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Tracing through buffers and inverters
# ----------------------------------------------------------------------------

# Loads of a net, followed through buffers and inverters: {iterm inversions}
proc loads_through_buffers {net {inversions 0}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set kind [kind $inst]
    if {$kind in {buffer inverter}} {
      set odd [expr {$inversions + ($kind eq "inverter")}]
      foreach output [signal_iterms $inst OUTPUT] {
        lappend found {*}[loads_through_buffers [$output getNet] $odd]
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  return $found
}

# Driver of a net, followed back through buffers and inverters:
# {port NAME inversions}, {cell ITERM inversions} or {none {} inversions}
proc driver_through_buffers {net {inversions 0}} {
  if {$net eq "NULL"} {
    return [list none {} $inversions]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set kind [kind $inst]
    if {$kind in {buffer inverter}} {
      set input [lindex [signal_iterms $inst INPUT] 0]
      return [driver_through_buffers [$input getNet] [expr {$inversions + ($kind eq "inverter")}]]
    }
    return [list cell $iterm $inversions]
  }
  return [list none {} $inversions]
}

proc is_register_output {driver} {
  lassign $driver type iterm
  return [expr {$type eq "cell" && [kind [$iterm getInst]] eq "flop"
                && [[$iterm getMTerm] getName] in {Q QN}}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Slice ports
# ----------------------------------------------------------------------------

# core_rst_n is the top's registered, synchronous reset and feeds the reset
# term of every control register, so it is exempt with the clock and test
# ports.
set slice_exempt {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}

# Walks forward from a slice input through combinational cells and records
# each problem as {kind text}. A net is walked once for each count of logic
# cells behind it.
proc trace_input {net logic cells} {
  global logic_limit trace_seen trace_problems trace_depth
  if {$net eq "NULL"} {
    return
  }
  set key "[$net getName] $logic"
  if {[dict exists $trace_seen $key]} {
    return
  }
  dict set trace_seen $key 1
  set after [expr {[llength $cells] ? " after [join $cells {, }]" : ""}]

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend trace_problems [list through "reaches output [$bterm getName]$after"]
    }
  }

  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      flop -
      gate {
        if {($pin in {D SI} && [kind $inst] eq "flop") || ($pin in {ENA SE} && [kind $inst] eq "gate")} {
          set trace_depth [expr {max($trace_depth, $logic)}]
        } else {
          lappend trace_problems [list pin "reaches [describe $iterm]"]
        }
      }
      macro {
        lappend trace_problems [list through "reaches [describe $iterm]$after"]
      }
      buffer -
      inverter {
        foreach output [signal_iterms $inst OUTPUT] {
          trace_input [$output getNet] $logic $cells
        }
      }
      default {
        set chain [concat $cells [list "[$inst getName] ([[$inst getMaster] getName])"]]
        if {$logic >= $logic_limit} {
          lappend trace_problems [list depth "passes [join $chain {, }]"]
          continue
        }
        foreach output [signal_iterms $inst OUTPUT] {
          trace_input [$output getNet] [expr {$logic + 1}] $chain
        }
      }
    }
  }
}

proc check_slice_ports {} {
  global block slice_exempt logic_limit trace_seen trace_problems trace_depth
  puts "info exempt ports: $slice_exempt"
  set inputs 0
  set outputs 0
  set unused {}
  set depths {}
  set wrong_outputs {}
  set wrong_inputs [dict create depth {} through {} pin {}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [matches $name $slice_exempt]} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      incr inputs
      set trace_seen {}
      set trace_problems {}
      set trace_depth -1
      trace_input $net 0 {}
      if {$trace_depth < 0 && ![llength $trace_problems]} {
        lappend unused $name
      } elseif {$trace_depth >= 0} {
        dict incr depths $trace_depth
      }

      # One line per port and kind of problem
      foreach problem $trace_problems {
        lassign $problem type text
        if {![dict exists [dict get $wrong_inputs $type] $name]} {
          dict set wrong_inputs $type $name $text
        }
      }
    } else {
      incr outputs
      set driver [driver_through_buffers $net]
      if {![is_register_output $driver]} {
        lassign $driver type object
        set from [expr {$type eq "cell" ? [describe $object] : "$type $object"}]
        lappend wrong_outputs "$name is driven by $from"
      }
    }
  }
  if {[llength $unused]} {
    puts "info [llength $unused] inputs load nothing, first [lindex $unused 0]"
  }
  puts "info $inputs inputs and $outputs outputs traced"
  set spread [lmap logic [lsort -integer [dict keys $depths]] {
    format "%d on %d" $logic [dict get $depths $logic]
  }]
  puts "info logic cells ahead of the input registers: [join $spread {, }] inputs"

  # The first ten of each kind are listed, the rest counted
  foreach {type summary} [list \
    depth   "pass more than $logic_limit logic cells before a register" \
    through "reach an output port or a macro pin without a register" \
    pin     "reach a pin other than a register's D or SI or a clock gate's enable"] {
    set found [dict get $wrong_inputs $type]
    foreach name [lrange [dict keys $found] 0 9] {
      puts "  input $name [dict get $found $name]"
    }
    if {[dict size $found]} {
      fail "inputs: [dict size $found] of $inputs $summary"
    }
  }
  foreach line [lrange $wrong_outputs 0 9] {
    puts "  output $line"
  }
  if {[llength $wrong_outputs]} {
    fail "outputs: [llength $wrong_outputs] of $outputs not driven by a register through buffers alone"
  }
}

# ----------------------------------------------------------------------------
# Top ready ports and LSU skid register
# ----------------------------------------------------------------------------

set reset_register *core_reset_sync.second_stage*
set skid_prefix    u_lsu_port.g_entry
set ready_ports    {lsu_req_ready net_in_ready}

# The synchronizer's output is its second stage, or the test-mode bypass
# gate that follows it.
proc is_reset_output {driver} {
  global reset_register
  lassign $driver type iterm
  if {$type ne "cell"} {
    return 0
  }
  set inst [$iterm getInst]
  if {[kind $inst] eq "flop"} {
    return [string match $reset_register [$inst getName]]
  }
  foreach input [signal_iterms $inst INPUT] {
    lassign [driver_through_buffers [$input getNet]] type source
    if {$type eq "cell" && [kind [$source getInst]] eq "flop"
        && [string match $reset_register [[$source getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc check_ready_port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "$name: no such port"
    return
  }
  set driver [driver_through_buffers [$bterm getNet]]
  if {[is_register_output $driver]} {
    pass "$name: straight from [describe [lindex $driver 1]]"
    return
  }
  lassign $driver type iterm
  if {$type ne "cell"} {
    fail "$name: driven by $type $iterm"
    return
  }
  set gate [$iterm getInst]
  set master [[$gate getMaster] getName]
  set inputs [signal_iterms $gate INPUT]
  if {![string match {*[AN][NO][DR]2x*} $master] || [llength $inputs] != 2} {
    fail "$name: driven by [describe $iterm], not a two-input AND or NAND"
    return
  }
  lassign [lmap input $inputs {driver_through_buffers [$input getNet]}] first second
  if {([is_register_output $first] && [is_reset_output $second])
      || ([is_register_output $second] && [is_reset_output $first])} {
    pass "$name: a register and the core reset through [describe $iterm]"
  } else {
    fail "$name: [describe $iterm] takes more than a register and the core reset"
  }
}

proc check_skid_register {} {
  global block skid_prefix
  set flops 0
  set fed {}
  foreach inst [$block getInsts] {
    if {[string first $skid_prefix [$inst getName]] != 0 || [kind $inst] ne "flop"} continue
    incr flops
    set data [$inst findITerm D]
    lassign [driver_through_buffers [$data getNet]] type source inversions
    if {$type ne "port" || ![string match lsu_req_* $source] || $inversions % 2} {
      set from [expr {$type eq "cell" ? [describe $source] : "$type $source"}]
      fail "skid register: [iterm_name $data] is driven by $from, not by a buffer chain from a port"
    } else {
      dict incr fed $source
    }
  }
  if {$flops == 0} {
    fail "skid register: no flop named $skid_prefix*"
    return
  }
  set starved {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && [string match lsu_req_* $name] && ![dict exists $fed $name]} {
      lappend starved $name
    }
  }
  if {[llength $starved]} {
    fail "skid register: [llength $starved] LSU inputs reach none of its flops, first [lindex $starved 0]"
  }
  puts "info skid register: $flops flops, [dict size $fed] LSU inputs"
}

if {"structure" in $parts} {
  if {$level eq "bre_slice"} {
    check_slice_ports
  } else {
    foreach name $ready_ports {
      check_ready_port $name
    }
    check_skid_register
  }
  if {$failures == 0} {
    pass "port register structure of $level"
  }
}

# ----------------------------------------------------------------------------
# Clock insertion delay at the port registers
# ----------------------------------------------------------------------------

set port_groups [dict get {
  bre_slice  {reduce_ access_ response_ applied_}
  bre_engine {net_in_ net_out_ lsu_ ahb_}
} $level]
if {[info exists ::env(PORT_GROUPS)]} {
  set port_groups $::env(PORT_GROUPS)
}

# A built tree has buffers or inverters on the net of the clock port.
proc clock_tree_built {} {
  global block
  set bterm [$block findBTerm core_clk]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[kind [$iterm getInst]] in {buffer inverter}} {
      return 1
    }
  }
  return 0
}

# Latency of the rising clock at a register's clock pin
proc rise_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc group_registers {prefix} {
  set inputs  [get_ports -quiet "${prefix}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${prefix}*" -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set registers {}
  foreach cell $cells {
    # A port-to-port path brings the top's own instance among the start
    # points; it has no database instance and is no register.
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    if {[kind $inst] eq "flop"} {
      dict set registers [$inst getName] $cell
    }
  }
  return $registers
}

proc check_latency {} {
  global block level port_groups spread_limit sram_lib block_libs
  if {![clock_tree_built]} {
    fail "insertion delay: no clock tree on core_clk, so there is no latency to judge"
    return
  }
  foreach lib [concat [corner_libs SS] [list $sram_lib] [dict get $block_libs SS]] {
    if {![file readable $lib]} {
      fail "insertion delay: missing file $lib"
      return
    }
    read_liberty $lib
  }
  set ::mode func
  set ::clock_tree_built 1
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # A bare netlist has no placement to estimate wires from
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } elseif {[info exists ::env(ODB)]} {
    source $::rc_script
    set_wire_rc -clock -layer $::clock_rc_layer
    estimate_parasitics -placement
  }

  # Arrivals exist once the timing is updated
  report_worst_slack -max

  puts [format "%-10s %9s %9s %9s %9s %9s" group registers "mean ps" "min ps" "max ps" "spread"]
  foreach prefix $port_groups {
    set latencies {}
    set unclocked {}
    dict for {name cell} [group_registers $prefix] {
      set pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
      set latency [expr {[llength $pin] == 1 ? [rise_latency $pin] : ""}]
      if {$latency eq ""} {
        lappend unclocked $name
      } else {
        lappend latencies $latency
      }
    }
    if {[llength $unclocked]} {
      fail "insertion delay $prefix: [llength $unclocked] registers without a clock arrival, first [lindex $unclocked 0]"
    }
    if {![llength $latencies]} {
      fail "insertion delay $prefix: no port register found"
      continue
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set spread [expr {$high - $low}]
    puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $prefix [llength $latencies] $mean $low $high $spread]
    if {$spread > $spread_limit} {
      fail [format "insertion delay %s: spread %.1f ps over the limit of %.0f" $prefix $spread $spread_limit]
    }
  }
}

if {"latency" in $parts} {
  check_latency
} else {
  puts "info insertion delay not checked (PARTS=$parts)"
}

if {$failures} {
  puts "PORT REGISTER CHECK FAIL ($failures)"
  exit 1
}
puts "PORT REGISTER CHECK PASS ($parts)"
