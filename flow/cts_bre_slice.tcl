# ============================================================================
# cts_bre_slice.tcl
# Steps of the bank slice around its clock tree
# ============================================================================

# The builder serves a few free registers straight from its top branches,
# and cts.tcl hangs each SRAM on the nearest free leaf, so in r22
# u_queue.reduce_credit stood 89 um from its buffer (81.3 ps of clock slew
# at TT) and the SRAM clock pins 106 to 117 um (160 to 209 ps). Every sink
# farther than clock_sink_distance from its driver gets a clock buffer of
# its own beside it, shared by the far sinks of that driver that lie within
# half the distance of each other. The buffer is fed from the net ahead of
# the old driver, so that its sinks keep their number of stages and about
# their arrival.
#
# No row crosses the SRAM row, so a buffer for an SRAM clock pin stands on
# the top row of the band, below the pin's channel, about 80 um away.

proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_sinks {} {
  global block clock_buffer
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $clock_buffer} {
        lappend sinks $iterm $driver
      }
    }
  }
  return $sinks
}

proc sink_distance {iterm driver} {
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

proc after_tree {} {
  global block clock_buffer clock_sink_distance
  set bound [ord::microns_to_dbu $clock_sink_distance]
  set master [[ord::get_db] findMaster $clock_buffer]

  # Lowest SRAM edge, less its halo and a row
  set row_top 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set row_top [expr {min($row_top, [[$inst getBBox] yMin] - [ord::microns_to_dbu 1.5])}]
    }
  }

  # Far sinks by driver
  set far [dict create]
  foreach {iterm driver} [clock_sinks] {
    set source [$driver getInst]
    if {[[$source getMaster] getName] ne $clock_buffer} {
      continue
    }
    if {[sink_distance $iterm $driver] > $bound} {
      dict lappend far [$source getName] $iterm
    }
  }

  set added 0
  dict for {name iterms} $far {
    set input [[[$block findInst $name] findITerm A] getNet]
    while {[llength $iterms]} {
      lassign [[lindex $iterms 0] getAvgXY] found seed_x seed_y
      set group {}
      set rest {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $bound / 2} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest

      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {int(min($sum_y / [llength $group], $row_top))}]

      set buffer [odb::dbInst_create $block $master clkbuf_near_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_near_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      foreach iterm $group {
        $iterm connect $net
        puts "after_tree: [sink_name $iterm] from $name to clkbuf_near_$added"
      }
      incr added
    }
  }
  global_connect
  detailed_placement

  # Farthest sinks once the new buffers are legal
  set distances {}
  foreach {iterm driver} [clock_sinks] {
    lappend distances [list [ord::dbu_to_microns [sink_distance $iterm $driver]] [sink_name $iterm]]
  }
  set distances [lsort -real -decreasing -index 0 $distances]
  puts "after_tree: $added buffers for sinks beyond $clock_sink_distance um"
  foreach item [lrange $distances 0 7] {
    puts [format "after_tree: %.1f um %s" {*}$item]
  }
}
