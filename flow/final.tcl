# ============================================================================
# final.tcl
# Fill, final database, netlist and GDS
# ============================================================================

source flow/open.tcl
open_views $out/eco.odb

set final $out/final
file mkdir $final

write_stage_report final

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Written ahead of fill, which adds only physical cells
write_verilog $final/$level.v

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and DEF
# ----------------------------------------------------------------------------

write_db  $final/$level.odb
write_def $final/$level.def

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout resolves the LEF paths of its technology file from the DEF's
# folder. A path that does not resolve costs every signal via in the GDS
# with no more than a warning.
set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef] $block_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $final/$level.lyt \
  --lef-files {*}$lefs --reference-dir $final

set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend gds_files {*}$block_gds

# The SRAM has a LEF and no GDS, so its cell stays an empty black box.
set ::env(GDS_ALLOW_EMPTY) $sram_master
exec klayout -zz -rd design_name=$level -rd in_def=$final/$level.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$final/$level.gds \
  -rd tech_file=$final/$level.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
