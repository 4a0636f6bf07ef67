# ============================================================================
# eco_layout.tcl
# Store hold term patched into the routed slice
# ============================================================================

source flow/open.tcl
source flow/corners.tcl

set base  $out
set out   $::env(ECO_OUT)
set units $::env(ECO_UNITS)
set start [clock seconds]

open_corners $base/final/$level.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set_parasitics
foreach corner $analysis_corners {
  read_spef -corner $corner $base/eco.spef
}
unset -nocomplain ::mode ::views
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# ----------------------------------------------------------------------------
# Common procedures
# ----------------------------------------------------------------------------

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Registers by name without the cell type that synthesis appended, which
# differs between the flat and the unit synthesis
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
  }
}

proc find_register {name} {
  global registers
  set key [lindex [split $name $] 0]
  if {![dict exists $registers $key]} {
    return NULL
  }
  dict get $registers $key
}

proc flop_output {name} {
  set inst [map_register $name]
  if {$inst eq "NULL"} {
    error "no register $name in the routed slice"
  }
  [$inst findITerm QN] getNet
}

# Pins over their slew limit at any loaded corner
proc slew_misses {} {
  tee -variable text -quiet {report_check_types -max_slew -violators -max_count 100000 -no_line_splits}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  lsort -unique $pins
}

# Worst setup slack at SS of the paths that the arguments select, in ps
proc worst_setup {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes SS {*}$args]
  if {![llength $ends]} {
    return NaN
  }
  format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# ----------------------------------------------------------------------------
# ECO netlist of the issue and access units
# ----------------------------------------------------------------------------

# The units are synthesized apart and flattened, so every cell of the hold
# term keeps the register names of the flat slice at its inputs.
set cell_master [dict create]
set cell_pins   [dict create]
set net_driver  [dict create]
set handle [open $units]
set cell {}
while {[gets $handle line] >= 0} {
  if {[regexp {^  ([A-Za-z0-9_]+) +\\?(\S+) +\($} $line -> master name]} {
    set cell $name
    dict set cell_master $cell $master
    dict set cell_pins $cell {}
  } elseif {$cell ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
    set net [string map {" \[" \[} [string trim [string trimleft $net \\]]]
    dict lappend cell_pins $cell $pin $net
    set mterm [[$db findMaster [dict get $cell_master $cell]] findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set net_driver $net [list $cell $pin]
    }
  } elseif {[string match "  );" $line]} {
    set cell {}
  }
}
close $handle

proc sequential {master} {
  global db
  expr {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [[$db findMaster $master] isBlock]}
}

set unit_registers [dict create]
dict for {name master} $cell_master {
  if {[sequential $master]} {
    dict set unit_registers [lindex [split $name $] 0] $name
  }
}

# Register names of the base RTL, synthesized the same way
set base_registers [dict create]
set handle [open $::env(ECO_UNITS_BASE)]
while {[gets $handle line] >= 0} {
  if {[regexp {^  DFF\S+ +\\?(\S+) +\($} $line -> name]} {
    dict set base_registers [lindex [split $name $] 0] 1
  }
}
close $handle

# ----------------------------------------------------------------------------
# Registers that the flat slice merged
# ----------------------------------------------------------------------------

# Flat synthesis merges equal registers (the issue unit's stage valid bits
# with the lanes' copies), so a register of the unit netlist may be missing
# from the slice under its own name. It is then matched with the one slice
# register that has the same clock gate and reads the same registers and
# ports.
proc unit_support {net} {
  global unit_memo net_driver cell_master cell_pins
  if {[info exists unit_memo($net)]} {
    return $unit_memo($net)
  }
  set unit_memo($net) {}
  if {![dict exists $net_driver $net]} {
    return [set unit_memo($net) [list port:$net]]
  }
  lassign [dict get $net_driver $net] driver pin
  set master [dict get $cell_master $driver]
  if {[sequential $master]} {
    return [set unit_memo($net) [list register:[lindex [split $driver $] 0]]]
  }
  if {[string match TIE* $master]} {
    return [set unit_memo($net) {}]
  }
  set support {}
  foreach {input net_in} [dict get $cell_pins $driver] {
    if {$input ne $pin} {
      lappend support {*}[unit_support $net_in]
    }
  }
  set unit_memo($net) [lsort -unique $support]
}

proc slice_support {net} {
  global slice_memo
  set name [$net getName]
  if {[info exists slice_memo($name)]} {
    return $slice_memo($name)
  }
  set slice_memo($name) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [set slice_memo($name) [lmap bterm [$net getBTerms] {set bterm port:[$bterm getName]}]]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [[$inst getMaster] isBlock]} {
    return [set slice_memo($name) [list register:[string map {\\ {}} [lindex [split [$inst getName] $] 0]]]]
  }
  if {[string match TIE* $master]} {
    return [set slice_memo($name) {}]
  }
  set support {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend support {*}[slice_support [$iterm getNet]]
    }
  }
  set slice_memo($name) [lsort -unique $support]
}

# The clock gate behind a register, or the clock port
proc slice_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set owner [$driver getInst]
    if {[string match ICG* [[$owner getMaster] getName]]} {
      return [$owner getName]
    }
    set net [[$owner findITerm A] getNet]
  }
}

# A net back through the buffers that drive it
proc unbuffered {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc map_register {name} {
  global registers unit_registers cell_pins net_driver merged
  set inst [find_register $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {[info exists merged($name)]} {
    return $merged($name)
  }
  set pins [dict get $cell_pins [dict get $unit_registers $name]]
  set wanted {}
  foreach leaf [unit_support [dict get $pins D]] {
    if {[string match register:* $leaf]} {
      set other [map_register [string range $leaf 9 end]]
      lappend wanted register:[string map {\\ {}} [lindex [split [$other getName] $] 0]]
    } else {
      lappend wanted $leaf
    }
  }
  set wanted [lsort -unique $wanted]
  set gate port
  set clock [dict get $pins CLK]
  if {[dict exists $net_driver $clock]} {
    set gate [escaped [lindex [dict get $net_driver $clock] 0]]
  }
  set found {}
  dict for {key inst} $registers {
    if {[slice_support [[$inst findITerm D] getNet]] eq $wanted && [slice_clock_gate $inst] eq $gate} {
      lappend found $inst
    }
  }
  # Copies kept apart on purpose, such as the byte groups' copies of the
  # queue read's half select (which the flat netlist merged r_subbank[0]
  # into), share one D net (behind the buffers that repair gave them) and
  # one clock gate, so they hold the same value every cycle and any of them
  # serves. The first by name is taken, and
  # sign-off's equivalence against the ECO RTL judges the result.
  if {[llength $found] > 1} {
    set d_nets [lsort -unique [lmap inst $found {[unbuffered [[$inst findITerm D] getNet]] getName}]]
    if {[llength $d_nets] == 1} {
      set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
      puts "eco: $name matches [llength $found] copies on one D net, [[lindex $found 0] getName] taken"
      set found [lrange $found 0 0]
    }
  }
  if {[llength $found] != 1} {
    error "register $name is missing from the slice and matches [llength $found] registers"
  }
  puts "eco: $name is merged into [[lindex $found 0] getName]"
  set merged($name) [lindex $found 0]
}

# ----------------------------------------------------------------------------
# New registers and their fan-in cones
# ----------------------------------------------------------------------------

# A register of the ECO netlist that the slice lacks is new. Its cone is
# copied back to registers and ports, whose names the slice shares.
set new_flops {}
dict for {name master} $cell_master {
  if {[string match DFF* $master] && ![dict exists $base_registers [lindex [split $name $] 0]]} {
    lappend new_flops $name
  }
}
if {[llength $new_flops] != 2} {
  error "expected two new registers in $units, found [llength $new_flops]: $new_flops"
}

set cone_cells {}
set leaves [dict create]
set pending {}
foreach flop $new_flops {
  lappend pending [dict get [dict get $cell_pins $flop] D]
}
set visited [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  if {![dict exists $net_driver $net]} {
    dict set leaves $net [list port $net]
    continue
  }
  lassign [dict get $net_driver $net] driver pin
  set master [dict get $cell_master $driver]
  if {[sequential $master]} {
    dict set leaves $net [list flop $driver $pin]
    continue
  }
  if {[string match TIE* $master]} {
    error "constant $driver in the cone of the new registers"
  }
  lappend cone_cells $driver
  foreach {input net_in} [dict get $cell_pins $driver] {
    if {$input ne $pin} {
      lappend pending $net_in
    }
  }
}
puts "eco: [llength $new_flops] new registers, [llength $cone_cells] cone cells, [dict size $leaves] leaves"

# ----------------------------------------------------------------------------
# Cone leaves in the slice
# ----------------------------------------------------------------------------

# A port leaf is taken after its input buffer, where the slice's own logic
# reads it.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "cone leaf $name is neither a register nor a port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

set leaf_net [dict create]
dict for {net leaf} $leaves {
  if {[lindex $leaf 0] eq "port"} {
    dict set leaf_net $net [port_net [lindex $leaf 1]]
  } elseif {[lindex $leaf 1] ni $new_flops} {
    if {[lindex $leaf 2] ne "QN"} {
      error "cone leaf [lindex $leaf 1] is read at its [lindex $leaf 2] pin"
    }
    dict set leaf_net $net [flop_output [lindex [split [lindex $leaf 1] $] 0]]
  }
}

# ----------------------------------------------------------------------------
# Join points in the slice
# ----------------------------------------------------------------------------

# Queue hold: head_hold is read only by the head's issue term, so every
# functional load of its output takes the hold or a matched store.
set head_hold_net [flop_output u_issue.head_hold]
set head_hold_loads {}
foreach iterm [$head_hold_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend head_hold_loads $iterm
  }
}

# Store grant: the sub-bank conflict of the access head with the W write is
# the net whose cone holds exactly the head's sub-banks and the W write
# one-hot. The RTL reads that conflict only in the grant, so the store hold
# joins it there.
set conflict_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(access\.first_subbanks|issue\.w_write)\\\[\d\\\]} [$inst getName]]} {
    lappend conflict_flops [$inst getName]
  }
}
if {[llength $conflict_flops] != 8} {
  error "expected 8 sub-bank and write registers, found [llength $conflict_flops]"
}

proc cone_inside {net allowed} {
  global inside_memo
  set name [$net getName]
  if {[info exists inside_memo($name)]} {
    return $inside_memo($name)
  }
  set inside_memo($name) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [set inside_memo($name) NONE]
  }
  set inst [$driver getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set result [expr {[$inst getName] in $allowed ? [list [$inst getName]] : "NONE"}]
    return [set inside_memo($name) $result]
  }
  set support {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set part [cone_inside [$iterm getNet] $allowed]
      if {$part eq "NONE"} {
        return [set inside_memo($name) NONE]
      }
      set support [lsort -unique [concat $support $part]]
    }
  }
  set inside_memo($name) $support
}

set conflict_nets {}
set frontier {}
foreach flop $conflict_flops {
  lappend frontier [[[$block findInst $flop] findITerm QN] getNet]
}
set seen [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set support [cone_inside $net $conflict_flops]
  if {$support eq "NONE"} {
    continue
  }
  set leaves_out 0
  foreach iterm [$net getITerms] {
    set load_master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$load_master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$load_master getName]]} {
      set next [[output_of [$iterm getInst]] getNet]
      if {[cone_inside $next $conflict_flops] eq "NONE"} {
        set leaves_out 1
      } else {
        lappend frontier $next
      }
    }
  }
  if {$leaves_out && [llength $support] == 8} {
    lappend conflict_nets $net
  }
}
if {[llength $conflict_nets] != 1} {
  error "expected one sub-bank conflict net, found [lmap net $conflict_nets {$net getName}]"
}
set conflict_net [lindex $conflict_nets 0]
set conflict_loads [lmap iterm [$conflict_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]
puts "eco: queue hold joins [llength $head_hold_loads] loads of [$head_hold_net getName],\
  store hold joins [llength $conflict_loads] loads of [$conflict_net getName]"

# ----------------------------------------------------------------------------
# Slack before
# ----------------------------------------------------------------------------

# Queue-ready paths run through the head's issue term, store grant paths
# through the grant gates, and SRAM address paths end at the macros.
set queue_pins {}
foreach iterm $head_hold_loads {
  lappend queue_pins [get_pins [escaped [[$iterm getInst] getName]]/[[[output_of [$iterm getInst]] getMTerm] getName]]
}
set grant_pins {}
foreach iterm $conflict_loads {
  lappend grant_pins [get_pins [escaped [[$iterm getInst] getName]]/[[[output_of [$iterm getInst]] getMTerm] getName]]
}
set address_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input && name =~ addr_in*"]
set enable_pins  [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input && (name == ce_in || name == we_in)"]

proc path_slacks {} {
  global queue_pins grant_pins address_pins enable_pins match_pins
  list \
    store_match    [expr {[llength $match_pins] ? [worst_setup -to $match_pins] : "--"}] \
    queue_ready    [worst_setup -through $queue_pins] \
    store_grant    [worst_setup -through $grant_pins] \
    sram_address   [worst_setup -to $address_pins] \
    sram_enable    [worst_setup -to $enable_pins] \
    design         [format %.1f [sta::worst_slack -max]]
}
set match_pins {}
set slack_before [path_slacks]
puts "eco: setup slack at SS before, ps: $slack_before"
set slew_before [slew_misses]

# ----------------------------------------------------------------------------
# Cells before the patch
# ----------------------------------------------------------------------------

set before [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The router's callback must be set up before the netlist changes.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# New gates take the SLVT flavour. The match is captured from the access
# ports, whose budget leaves half the period inside the slice, and in the
# unit synthesis's flavours it missed setup by 138 ps.
set added {}
set count 0
proc new_instance {master_name} {
  global db block added count
  regsub {_ASAP7_75t_(L|R)$} $master_name _ASAP7_75t_SL master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_hold_$count"]
  incr count
  lappend added $inst
  return $inst
}
proc new_net {} {
  global block count
  set net [odb::dbNet_create $block "eco_hold_net_$count"]
  incr count
  touch $net
  return $net
}

# New registers as scan flops with the same drive
set copy [dict create]
foreach flop $new_flops {
  set master [string map {DFFHQN SDFH} [dict get $cell_master $flop]]
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $flop]]
  lappend added $inst
  dict set copy $flop $inst
  set net [new_net]
  [$inst findITerm QN] connect $net
  dict set leaf_net [dict get [dict get $cell_pins $flop] QN] $net
}

# Cone cells. Buffers are left out and an inverter after an inverter is its
# input. Every other inverter is added new, and never taken from the slice,
# because a base INVx1 that also drove the compare broke the slew limit at SS.
proc resolve {net} {
  global leaf_net net_driver cell_master cell_pins copied
  if {[dict exists $leaf_net $net]} {
    return [dict get $leaf_net $net]
  }
  if {![dict exists $net_driver $net]} {
    error "cone net $net has no counterpart in the slice"
  }
  lassign [dict get $net_driver $net] cell pin
  set master [dict get $cell_master $cell]
  set pins [dict get $cell_pins $cell]
  if {[string match BUF* $master]} {
    set result [resolve [dict get $pins A]]
  } elseif {[string match INV* $master]} {
    set input [dict get $pins A]
    set before [expr {[dict exists $net_driver $input] ? [lindex [dict get $net_driver $input] 0] : ""}]
    if {$before ne "" && [string match INV* [dict get $cell_master $before]]} {
      set result [resolve [dict get [dict get $cell_pins $before] A]]
    } else {
      set source [resolve $input]
      set inst [new_instance $master]
      set result [new_net]
      [$inst findITerm Y] connect $result
      [$inst findITerm A] connect $source
      touch $source
      incr copied
    }
  } else {
    set inst [new_instance $master]
    set result [new_net]
    [$inst findITerm $pin] connect $result
    foreach {input net_in} $pins {
      if {$input ne $pin} {
        set source [resolve $net_in]
        [$inst findITerm $input] connect $source
        touch $source
      }
    }
    incr copied
  }
  dict set leaf_net $net $result
  return $result
}

set copied 0
foreach flop $new_flops {
  set source [resolve [dict get [dict get $cell_pins $flop] D]]
  [[dict get $copy $flop] findITerm D] connect $source
  touch $source
}
puts "eco: $copied of [llength $cone_cells] cone cells copied"

# Store match and pipeline state, from register outputs, which are all
# inverted on the scan flops
set first_valid_n   [flop_output u_access.first_valid]
set first_matched_n [[[dict get $copy [lsearch -inline $new_flops *first_matched*]] findITerm QN] getNet]
set stage_idle_n {}
foreach stage {r a1 a2 a3} {
  lappend stage_idle_n [flop_output u_issue.${stage}_valid]
}

# Queue hold: not (head_hold or store_match)
set gate [new_instance OA21x2_ASAP7_75t_R]
set queue_hold_n [new_net]
foreach {pin net} [list A1 $first_valid_n A2 $first_matched_n B $head_hold_net Y $queue_hold_n] {
  [$gate findITerm $pin] connect $net
  touch $net
}
foreach iterm $head_hold_loads {
  $iterm disconnect
  $iterm connect $queue_hold_n
}

# Store hold: a matched store at the head while R to A3 hold a reduce
set gate [new_instance AND4x1_ASAP7_75t_R]
set pipeline_idle [new_net]
foreach pin {A B C D} net $stage_idle_n {
  [$gate findITerm $pin] connect $net
  touch $net
}
[$gate findITerm Y] connect $pipeline_idle

set gate [new_instance NOR3x1_ASAP7_75t_R]
set store_hold [new_net]
foreach {pin net} [list A $first_valid_n B $first_matched_n C $pipeline_idle Y $store_hold] {
  [$gate findITerm $pin] connect $net
}

set gate [new_instance OR2x2_ASAP7_75t_R]
set held_conflict [new_net]
foreach {pin net} [list A $conflict_net B $store_hold Y $held_conflict] {
  [$gate findITerm $pin] connect $net
}
touch $conflict_net
foreach iterm $conflict_loads {
  $iterm disconnect
  $iterm connect $held_conflict
}
puts "eco: [llength $added] cells added by the patch"
set match_pins [lmap flop $new_flops {get_pins [escaped $flop]/D}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the pins that it connects to, then
# the detailed placer takes it to the nearest free sites while every other
# cell is locked.
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner ne $inst && ($round > 0 || $owner ni $added)} {
          lappend points [pin_point $other]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# On r42 the patch did not route wherever it stood among the match
# compare's rows (r46, four trials: 173 to 182 violations, incremental,
# on the same guides and on a fresh global route alike). The base's cells
# fill 61% to 95% of each 5 um square from 65 to 95 um by 10 to 20 um
# there, and 47% to 58% of the squares 5 to 10 um to the north. Each new
# cell therefore goes from its centre to the nearest square within
# eco_reach whose cells, the patch's own included, fill less than
# eco_square_fill of it and that holds fewer than eco_square_cells of the
# patch's cells, and to the emptiest square within reach where none does.
# With no bound on the patch's cells in a square (r48a), 48 of the 57 went
# into the few squares under 55% at 80 to 90 um by 20 to 30 um; the
# incremental route stalled at 407 violations, 186 of them in that 10 um
# square, and a fresh global route of the whole block overflowed.
# With at most two in a square (r48b) the incremental route stalled at 369,
# and a fresh global route overflowed again: away from the compare's rows
# the patch's nets grow longer than the room along them. Both spreads came
# out worse than the centres with padding (r46d: 173, and a fresh global
# route without overflow), so the stage keeps the centres (eco_spread 0)
# and the spread stays here for the record and for another base.
set eco_spread       0
set eco_square       5.0
set eco_reach        20.0
set eco_square_fill  0.60
set eco_square_cells 2

proc box_area {box} {
  expr {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}
}

proc square_fill_map {skip} {
  global eco_square
  set block [ord::get_db_block]
  set fill [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $skip || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    # A macro's squares, and those that touch it, read as full.
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set i0 [expr {int(([ord::dbu_to_microns [$box xMin]] - 1.0) / $eco_square)}]
      set i1 [expr {int(([ord::dbu_to_microns [$box xMax]] + 1.0) / $eco_square)}]
      set j0 [expr {int(([ord::dbu_to_microns [$box yMin]] - 1.0) / $eco_square)}]
      set j1 [expr {int(([ord::dbu_to_microns [$box yMax]] + 1.0) / $eco_square)}]
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          dict set fill [list $i $j] [expr {2.0 * $eco_square * $eco_square}]
        }
      }
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {int([ord::dbu_to_microns $x] / $eco_square)}] [expr {int([ord::dbu_to_microns $y] / $eco_square)}]]
    set used [expr {[dict exists $fill $key] ? [dict get $fill $key] : 0.0}]
    dict set fill $key [expr {$used + [box_area $box]}]
  }
  return $fill
}

set square_fill [square_fill_map $added]
set square_cells [dict create]
set spread_cells [expr {$eco_spread ? $added : {}}]
set core [$block getCoreArea]
set square_area [expr {$eco_square * $eco_square}]
set columns [expr {int([ord::dbu_to_microns [$core xMax]] / $eco_square)}]
set rows    [expr {int([ord::dbu_to_microns [$core yMax]] / $eco_square)}]
set moved_far 0
foreach inst $spread_cells {
  set box [$inst getBBox]
  set cx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [box_area $box]
  set width  [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
  set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
  set best {}
  set best_score 1e9
  set reach [expr {int(ceil($eco_reach / $eco_square))}]
  set ci [expr {int($cx / $eco_square)}]
  set cj [expr {int($cy / $eco_square)}]
  for {set i [expr {max(0, $ci - $reach)}]} {$i <= min($columns - 1, $ci + $reach)} {incr i} {
    for {set j [expr {max(0, $cj - $reach)}]} {$j <= min($rows - 1, $cj + $reach)} {incr j} {
      set sx [expr {($i + 0.5) * $eco_square}]
      set sy [expr {($j + 0.5) * $eco_square}]
      set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
      if {$distance > $eco_reach} {
        continue
      }
      set key [list $i $j]
      set used [expr {([dict exists $square_fill $key] ? [dict get $square_fill $key] : 0.0) + $area}]
      set share [expr {$used / $square_area}]
      set taken [expr {[dict exists $square_cells $key] ? [dict get $square_cells $key] : 0}]
      set score [expr {$share < $eco_square_fill && $taken < $eco_square_cells ? $distance : 1000.0 + 100.0 * $share + 10.0 * $taken + $distance}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $i $j $sx $sy]
      }
    }
  }
  if {![llength $best]} {
    continue
  }
  lassign $best i j sx sy
  set used [expr {[dict exists $square_fill [list $i $j]] ? [dict get $square_fill [list $i $j]] : 0.0}]
  dict set square_fill [list $i $j] [expr {$used + $area}]
  dict incr square_cells [list $i $j]
  if {abs($sx - $cx) + abs($sy - $cy) > $eco_square} {
    incr moved_far
  }
  $inst setLocation [ord::microns_to_dbu [expr {$sx - $width / 2.0}]] [ord::microns_to_dbu [expr {$sy - $height / 2.0}]]
}
puts "eco: $moved_far of [llength $spread_cells] new cells placed more than $eco_square um from their centres, in squares under $eco_square_fill filled with fewer than $eco_square_cells of them"

# On r42 the centres drew 35 of the 57 new cells into the XNOR rows of the
# match compare, 84 to 90 um by 14 to 19 um, whose free sites they then
# filled: the router stalled at 182 violations, 55 of them in one 5 um
# square there, incremental or with every wire routed again. Each new cell
# therefore keeps eco_cell_padding free sites on either side while it is
# legalized, so that the patch spreads over the sites around the compare.
# With two sites the routes still stalled at 178, incremental, on the
# same guides and on a fresh global route alike; 81 of the violations lay
# over a new cell, most over the OA222x2, OA211x2 and AO222x2 gates, and
# most of the others over the scan flops beside them. With four sites
# (r46d) they stalled at 173, so the padding alone does not close it.
set eco_cell_padding 4
set added_cells [get_cells [lmap inst $added {$inst getName}]]
set_placement_padding -instances $added_cells -left $eco_cell_padding -right $eco_cell_padding

set unlocked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances $added_cells -left 0 -right 0

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A new register takes the nearest leaf of its own clock gate's tree.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[clock_leaves [[output_of $inst] getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

set clock_report {}
foreach flop $new_flops {
  set inst [dict get $copy $flop]
  lassign [dict get $net_driver [dict get [dict get $cell_pins $flop] CLK]] gate_name
  set gate [find_instance $gate_name]
  if {$gate eq "NULL"} {
    error "clock gate $gate_name of $flop not in the routed slice"
  }
  set here [pin_point [$inst findITerm CLK]]
  set best NULL
  foreach leaf [clock_leaves [[$gate findITerm GCLK] getNet]] {
    set driver [[$leaf getFirstOutput] getInst]
    set length [distance $here [pin_point [output_of $driver]]]
    if {$best eq "NULL" || $length < $best_length} {
      set best $leaf
      set best_length $length
    }
  }
  [$inst findITerm CLK] connect $best
  touch $best
  lappend clock_report [format "%-40s %-44s %6.1f um" $flop [$best getName] [ord::dbu_to_microns $best_length]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A new flop is spliced ahead of a chained flop of its own clock leaf where
# the detour is shortest, so that its shift path has no skew to repair.
set chains {}
set handle [open $base/chains.txt]
# Names keep their escapes, so a line is split and not read as a list
while {[gets $handle line] >= 0} {
  set fields [split [string trim $line] " "]
  if {[llength $fields]} {
    lappend chains [list [lindex $fields 0] [lrange $fields 1 end]]
  }
}
close $handle

set scan_report {}
foreach flop $new_flops {
  set inst [dict get $copy $flop]
  set leaf [[$inst findITerm CLK] getNet]
  set here [pin_point [$inst findITerm CLK]]
  set best {}
  foreach same_leaf {1 0} {
    for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
      lassign [lindex $chains $chain_index] port order
      for {set k 1} {$k < [llength $order]} {incr k} {
        set next [$block findInst [lindex $order $k]]
        if {$same_leaf && [[$next findITerm CLK] getNet] ne $leaf} {
          continue
        }
        set previous [$block findInst [lindex $order [expr {$k - 1}]]]
        set cost [expr {[distance [pin_point [$previous findITerm CLK]] $here] + [distance $here [pin_point [$next findITerm CLK]]]
          - [distance [pin_point [$previous findITerm CLK]] [pin_point [$next findITerm CLK]]]}]
        if {$best eq {} || $cost < [lindex $best 2]} {
          set best [list $chain_index $k $cost]
        }
      }
    }
    if {$best ne {}} {
      break
    }
  }
  lassign $best chain_index k cost
  lassign [lindex $chains $chain_index] port order
  set next [$block findInst [lindex $order $k]]
  set shift_in [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $shift_in
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $shift_in
  touch [[$next findITerm SE] getNet]
  lset chains $chain_index [list $port [linsert $order $k [$inst getName]]]
  lappend scan_report [format "%-40s chain %d, ahead of %s" $flop $port [lindex $order $k]]
}

file mkdir $out
set handle [open $out/chains.txt w]
foreach chain $chains {
  puts $handle "[lindex $chain 0] [join [lindex $chain 1]]"
}
close $handle
global_connect

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $out/route_congestion.rpt

# The router can stop with DRT-1231 on a pin beside the patch that it finds
# no access point for, on a net that the patch did not touch (r42's ECO:
# the SE pin of a lane register beside the new cells). The wires of each
# such pin's net are then taken off too, its route is planned again, and
# the router starts afresh; four rounds at most, and any other error
# stops the stage.
proc route_detail {{end_iteration {}}} {
  global out route_end_iteration rerouted
  if {$end_iteration eq ""} {
    set end_iteration $route_end_iteration
  }
  for {set round 1} {1} {incr round} {
    set failed [catch {tee -variable messages [list detailed_route -output_drc $out/route_drc.rpt \
      -droute_end_iter $end_iteration -verbose 1]} result]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {$round == 4 || ![string match *DRT-1231* $result] || ![llength $pins]} {
      error $result
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach {match pin} $pins {
      set name $pin
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        error "DRT-1231 on $pin, which is not in the block"
      }
      set net [$iterm getNet]
      puts "eco: round $round, no access point at $name, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      # Reconnecting the pin marks its net for the incremental route.
      $iterm disconnect
      $iterm connect $net
      incr rerouted
    }
    global_route -end_incremental -congestion_report_file $out/route_congestion.rpt
  }
}
proc route_violations {} {
  global out
  if {![file exists $out/route_drc.rpt]} {
    return 0
  }
  set handle [open $out/route_drc.rpt]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

# On r42 the incremental route stalled at 182 violations (shorts and
# spacing on M2 to M4 between the patch's nets and their neighbours and
# the supply vias, from the eighth pass to the 64th), and so did a second
# route of every wire on the same guides (178, with the patch's cells
# padded). The router gets eco_route_passes passes on the patch; if
# violations remain, every signal and clock wire is taken off, the global
# route is made afresh for the whole block, as the base's own stage makes
# it, and the block is routed again on those guides.
set eco_route_passes 8
set whole_route "no"
route_detail $eco_route_passes
if {[route_violations]} {
  set whole_route "yes, after [route_violations] violations on the patch"
  puts "eco: the incremental route left [route_violations] violations after $eco_route_passes passes; every wire is routed again on a fresh global route"
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $out/route_congestion_whole.rpt
  route_detail
}

# The kit has no diode cell, so a violation is mended by a layer jump and
# a further detailed route.
for {set round 0} {$round < 3 && [check_antennas -report_file $out/antenna.rpt]} {incr round} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 10
  route_detail
}

set violations [route_violations]
if {$violations} {
  write_db $out/route_violations.odb
  error "detailed route left $violations violations, see $out/route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Extraction and slack recovery
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database that it reads,
# and this session still writes the final database. Each checkpoint is
# therefore extracted in a session of its own.
proc extract {checkpoint} {
  global platform out analysis_corners threads
  exec openroad -no_init -exit -threads $threads << "
    read_db $checkpoint
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/eco.spef
  " >@ stdout 2>@ stderr
  foreach corner $analysis_corners {
    read_spef -corner $corner $out/eco.spef
  }
}

write_db $out/route.odb
extract $out/route.odb
set slack_patched [path_slacks]
puts "eco: setup slack at SS after the patch, ps: $slack_patched"

# Cells on the failing paths of each group take a faster threshold flavour
# of the same outline, so that no wire moves. A swap is kept when the
# group's worst slack rises and the design's does not fall.
proc faster_twin {master} {
  global db
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from [$master getName]]} {
      return [$db findMaster [string range [$master getName] 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
set swapped {}

# A swap outside an incremental global route crashes in the router's
# callback, and the route is not closed, so every wire stays as routed.
global_route -start_incremental
dict for {group target} $slack_before {
  if {$group in {design store_match}} {
    continue
  }
  for {set round 0} {$round < 4} {incr round} {
    set now [dict get [path_slacks] $group]
    if {$now eq "NaN" || $now >= $target} {
      break
    }
    # Each pin list stays one argument, so a group of several pins is not
    # split into positional arguments
    set selection [dict get [list \
      queue_ready  [list -through $queue_pins] \
      store_grant  [list -through $grant_pins] \
      sram_address [list -to $address_pins] \
      sram_enable  [list -to $enable_pins] \
    ] $group]
    set ends [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -scenes SS {*}$selection]
    set names {}
    foreach end $ends {
      if {[sta::time_sta_ui [$end slack]] >= $target} {
        continue
      }
      # Pins run from the endpoint back, and the launch clock's pin ends
      # the data path
      foreach point [[$end path] pins] {
        if {[string match */CLK [get_full_name $point]] || [string match */clk [get_full_name $point]]} {
          break
        }
        lappend names [get_full_name [get_cells -of_objects $point]]
      }
    }
    set changed 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst [escaped $name]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      # A clock gate that ends a path belongs to the frozen tree
      set master [$inst getMaster]
      set twin [faster_twin $master]
      if {$twin eq "NULL" || [string match ICG* [$master getName]]} {
        continue
      }
      set design_before [sta::worst_slack -max]
      set group_before [dict get [path_slacks] $group]
      $inst swapMaster $twin
      set group_after [dict get [path_slacks] $group]
      if {$group_after <= $group_before || [sta::worst_slack -max] < min(0.0, $design_before)} {
        $inst swapMaster $master
        continue
      }
      lappend swapped "[$inst getName] [$twin getName]"
      incr changed
    }
    if {!$changed} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Slew of the rerouted nets
# ----------------------------------------------------------------------------

# A pin that the patch's routes put over its slew limit gets its net's
# driver in a faster flavour of the same outline, again with no wire moved.
# The base's own misses are left as they were.
set slew_new [lmap pin [slew_misses] {
  if {$pin in $slew_before} continue
  set pin
}]
set drivers {}
foreach pin $slew_new {
  set split [string last / $pin]
  if {$split < 0} {
    continue
  }
  set inst [find_instance [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {![$iterm isOutputSignal]} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
  }
  if {$inst ni $drivers} {
    lappend drivers $inst
  }
}
foreach inst $drivers {
  set master [$inst getMaster]
  set twin [faster_twin $master]
  if {$twin eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set misses [llength [slew_misses]]
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  $inst swapMaster $twin
  if {[llength [slew_misses]] >= $misses || [sta::worst_slack -max] < min(0.0, $setup_before)
      || [sta::worst_slack -min] < min(0.0, $hold_before)} {
    $inst swapMaster $master
    continue
  }
  lappend swapped "[$inst getName] [$twin getName]"
}
set slew_left [lmap pin [slew_misses] {
  if {$pin in $slew_before} continue
  set pin
}]
puts "eco: [llength $slew_new] pins newly over the slew limit, [llength $slew_left] after driver swaps"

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
extract $out/eco.odb
set slack_after [path_slacks]
puts "eco: [llength $swapped] cells swapped, setup slack at SS after, ps: $slack_after"

# ----------------------------------------------------------------------------
# Netlist, fill and database
# ----------------------------------------------------------------------------

file mkdir $out/final
write_verilog $out/final/$level.vtmp
file rename -force $out/final/$level.vtmp $out/final/$level.v

# Filler that lands where the base had the same filler takes its name
# again, so that sign-off's frozen compare sees only the fill that changed.
filler_placement -prefix ECO_FILLER_ $fill_cells
set base_fill [dict create]
foreach filler $fillers {
  lassign $filler name master_name x y orient
  dict set base_fill "$master_name $x $y" $name
}
set restored 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    set key "[[$inst getMaster] getName] [join [$inst getLocation]]"
    if {[dict exists $base_fill $key]} {
      $inst rename [dict get $base_fill $key]
      incr restored
    }
  }
}
global_connect
check_placement -verbose

write_db  $out/final/$level.odb
write_def $out/final/$level.def

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# As in the base's final stage, the technology file must find its LEFs from
# the DEF's folder, or every signal via is lost with only a warning.
set final $out/final
set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef] $block_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $final/$level.lyt \
  --lef-files {*}$lefs --reference-dir $final

set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend gds_files {*}$block_gds
set ::env(GDS_ALLOW_EMPTY) $sram_master
exec klayout -zz -rd design_name=$level -rd in_def=$final/$level.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$final/$level.gds \
  -rd tech_file=$final/$level.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cells_added {}
set cells_moved {}
set cells_resized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend cells_added $name
    continue
  }
  lassign [dict get $before $name] master x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    lappend cells_moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend cells_resized $name
  }
}
set fill_new 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr fill_new
  }
}

set report [open $out/eco_layout.rpt w]
puts $report [format "%-28s %s" "new registers" [join $new_flops ", "]]
puts $report [format "%-28s %d of %d" "cone cells copied" $copied [llength $cone_cells]]
puts $report [format "%-28s %d" "cells added" [llength $cells_added]]
puts $report [format "%-28s %d" "cells moved" [llength $cells_moved]]
puts $report [format "%-28s %d" "cells swapped" [llength $cells_resized]]
puts $report [format "%-28s %d" "slew misses of the base" [llength $slew_before]]
puts $report [format "%-28s %d, %d after swaps" "slew misses new" [llength $slew_new] [llength $slew_left]]
puts $report [format "%-28s %d" "nets rerouted" $rerouted]
puts $report [format "%-28s %s" "whole block routed again" $whole_route]
puts $report [format "%-28s %d of %d" "fillers restored" $restored [llength $fillers]]
puts $report [format "%-28s %d" "fillers new" $fill_new]
puts $report [format "%-28s %d s" "runtime" [expr {[clock seconds] - $start}]]
puts $report ""
puts $report [format "%-16s %10s %10s %10s" "setup at SS, ps" "base" "patched" "sized"]
foreach group [dict keys $slack_before] {
  puts $report [format "%-16s %10s %10s %10s" $group [dict get $slack_before $group] \
    [dict get $slack_patched $group] [dict get $slack_after $group]]
}
puts $report ""
puts $report "clock leaves"
puts $report [join $clock_report "\n"]
puts $report ""
puts $report "scan"
puts $report [join $scan_report "\n"]
puts $report ""
puts $report "added"
puts $report [join [lmap name $cells_added {set name "  $name"}] "\n"]
puts $report "moved"
puts $report [join [lmap name $cells_moved {set name "  $name"}] "\n"]
puts $report "swapped"
puts $report [join [lmap entry $swapped {set entry "  $entry"}] "\n"]
close $report
puts [read [open $out/eco_layout.rpt]]

write_corner_report eco_layout
