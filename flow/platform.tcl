# ============================================================================
# platform.tcl
# ASAP7 views, cells and layers used by the flow
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# The first flavour gives the flops, taps, ties and clock buffers.
set vt_flavours {L R}
set vt_names    {L LVT R RVT SL SLVT}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_master fakeram_256x128
set sram_lef    $platform/lef/$sram_master.lef
set sram_lib    $platform/lib/NLDM/$sram_master.lib

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

# Every flavour is read, so that a later stage may swap cells between them.
proc corner_libs {corner {flavours {L R SL}}} {
  global platform vt_names
  set libs {}
  foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    set dir $platform/lib/NLDM
    lappend libs \
      $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_low      TIELOx1_ASAP7_75t_L
set tie_high     TIEHIx1_ASAP7_75t_L
set port_buffer  BUFx4_ASAP7_75t_R

# Fractional drive strengths crowd the pins, SDF and ICG cells come only
# from the RTL and the scan stage, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Layers and parasitics
# ----------------------------------------------------------------------------

set rc_script $platform/setRC.tcl
set tracks    $platform/openRoad/make_tracks.tcl

# The platform sets clock wires at 51 ohm/um, while the tree is routed on M5
# at 19 ohm/um.
set clock_rc_layer M5
