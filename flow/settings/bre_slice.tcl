# ============================================================================
# bre_slice.tcl
# Bank slice partition settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period     1176
set synth_flavours   {L R}
set keep_modules     {}
set blackbox_modules {}
set block_lefs       {}
set block_libs       {SS {} TT {} FF {}}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL, and the top's floorplan, channels
# and pins are built on it, so a later netlist must fit this die rather
# than resize it. The floorplan fails if the netlist's planned area no
# longer fits at the planned utilization.
set die_width        141.696
set die_height       133.920
set core_margin      1.08

# Utilization counts cells, taps and SRAMs over the core.
set utilization      0.52

# Cell area that the netlist does not show yet: scan flops are counted
# exactly, repair is a share of the logic, and every SRAM input is allowed
# five hold buffers for the fast corner.
set repair_growth    0.08
set hold_buffers     5
set hold_buffer_area 0.087

# SRAMs along the north edge, pins on M4 at their west side.
set sram_channel     13.0
set sram_halo        {1.0 1.0}

# Signal pins sit on M3, which carries no straps, so that the ordered pin
# group is not broken by the M5 supply pins.
set pin_layer        M3
set pin_spacing      4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018
set strap_layer      M5
set strap_width      0.120
set strap_spacing    0.072
set strap_pitch      2.976
set strap_offset     1.500

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
set cell_padding     0
set setup_margin     0
set signal_rc_layers {}

set placement_guides {}

# Endpoints that may stay unconstrained until the scan chains are stitched
set unstitched_endpoints {}

# Flops of the issue logic keep a site free on either side, which leaves
# room for the store-hold term beside them.
set padded_instances u_issue.*
set instance_padding 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One strong buffer for the whole tree keeps the insertion delay low on the
# M5 clock wires.
set clock_buffer        BUFx12_ASAP7_75t_L
set clock_ndr           none
set leaf_clock_masters  [list $sram_master]

# The specification's bound from a clock sink to its buffer, um. Sinks
# beyond it get a buffer of their own (cts_bre_slice.tcl).
set clock_sink_distance 30

# Hold is repaired with a little room for the top's wires, which make it
# 4 to 6 ps worse when the slice is timed in place.
set hold_margin         10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers       M2-M5
set clock_layers        M4-M5
# Every read bus crosses the band sideways below the SRAMs, so the
# horizontal layers keep more of their tracks for the global router.
set layer_adjustments   {M2 0.30 M3 0.25 M4 0.15 M5 0.25}
set route_end_iteration 64

# Slew and capacitance are repaired on global routes with a margin for the
# extraction. Beyond the read select, 21 pins of r22 missed the slew limit
# by up to 36 ps behind wires that the closed route had underrated: SRAM
# write data driven up the channels by x1 gates, the R-stage forward select,
# a W-stage write select and a lane result bit. The same margin at that
# repair took r22's misses from 96 to 37 in a trial.
set groute_design_margin 30

if {[info commands repair_design] ne "" && [info commands resizer_repair_design] eq ""} {
  rename repair_design resizer_repair_design
  proc repair_design {args} {
    if {[string match *groute.tcl [info script]]} {
      lappend args -slew_margin $::groute_design_margin -cap_margin $::groute_design_margin
    }
    uplevel 1 [list resizer_repair_design {*}$args]
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler of each threshold flavour, because the placer keeps a flavour's
# implant apart from the others.
set fill_cells          {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set block_gds           {}
