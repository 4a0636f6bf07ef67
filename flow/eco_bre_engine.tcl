# ============================================================================
# eco_bre_engine.tcl
# Hold swaps along whole data paths in the engine top's ECO stage
# ============================================================================

# The ECO stage (eco.tcl) gives a missing hold endpoint's driver, and the
# buffers behind it, the next slower threshold flavour. r45's sign-off
# kept one miss at FF, u_barriers.net_pending[2] to net_pending[3]
# (-0.5 ps): both gates between the two registers (an AOI21x1 and an
# AO21x1) were already of the slowest flavour, the launching register, an
# LVT flop, was not on the stage's search, and the capture clock came
# 84.1 ps after the launch. At the top, the cells of each missing path are
# therefore tried from the endpoint back to the launching register, the
# register included, one swap for each endpoint and round, after the
# stage's setup swaps and ahead of its own hold swaps. A swap is kept when
# the endpoint's hold slack rises, the worst setup slack stays at or above
# zero (or at its value before, where that was below zero), and the total
# negative setup slack does not grow. Only threshold flavours change, so
# every wire stays as routed.
set eco_path_hold_rounds 4

proc eco_slower_twin {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from [$master getName]]} {
      return [[ord::get_db] findMaster [string range [$master getName] 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

proc eco_hold_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [[lindex $ends 0] slack]
}

proc eco_escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_path_hold_swaps {} {
  global eco_path_hold_rounds
  set block [ord::get_db_block]
  set setup_floor [expr {min(0.0, [sta::worst_slack -max])}]
  set setup_total [sta::total_negative_slack -max]
  set slowed 0
  for {set round 0} {$round < $eco_path_hold_rounds} {incr round} {
    # Path ends go stale once a cell is swapped, so only the names of their
    # pins and of the cells on their data paths are kept.
    set work {}
    foreach end [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
      set cells {}
      foreach pin [lrange [[$end path] pins] 1 end] {
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$cell ne "" && $cell ni $cells} {
          lappend cells $cell
        }
        # The launching register's clock pin ends the data path, and so
        # does a slice's clock pin where a slice output launches.
        if {[get_property $pin is_register_clock] || [string match */clk $name]} {
          break
        }
      }
      lappend work [eco_escaped [get_full_name [$end pin]]] $cells
    }
    if {![llength $work]} {
      break
    }
    set changed 0
    foreach {end cells} $work {
      set before [eco_hold_slack [get_pins $end]]
      if {$before >= 0} {
        continue
      }
      foreach cell $cells {
        set inst [$block findInst [eco_escaped $cell]]
        if {$inst eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        set twin [eco_slower_twin $master]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        if {[eco_hold_slack [get_pins $end]] <= $before
            || [sta::worst_slack -max] < $setup_floor
            || [sta::total_negative_slack -max] < $setup_total} {
          $inst swapMaster $master
          continue
        }
        puts [format "eco: %s takes %s for hold at %s (%.1f ps before)" \
          $cell [$twin getName] $end [expr {$before * 1e12}]]
        incr slowed
        incr changed
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "eco: $slowed cells slowed along missing hold paths"
}
