# ============================================================================
# handoff_gds.tcl
# Top GDS streamed again with another slice layout
# ============================================================================

source flow/open.tcl
set final    $out/final
set gds_out  $::env(GDS_OUT)
set tech_out $::env(TECH_OUT)

set block_lefs [list $::env(BLOCK_VIEWS)/$block_master.lef]
set block_gds  [list $::env(BLOCK_GDS)]

# ----------------------------------------------------------------------------
# Technology file
# ----------------------------------------------------------------------------

# KLayout resolves the LEF paths of its technology file from the DEF's
# folder, so they are counted from the top's final folder, wherever the
# file itself is written.
set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef] $block_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $tech_out \
  --lef-files {*}$lefs --reference-dir $final

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend gds_files {*}$block_gds

# The SRAM has a LEF and no GDS, so its cell stays an empty black box.
set ::env(GDS_ALLOW_EMPTY) $sram_master
file mkdir [file dirname $gds_out]
exec klayout -zz -rd design_name=$level -rd in_def=$final/$level.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$gds_out \
  -rd tech_file=$tech_out -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
