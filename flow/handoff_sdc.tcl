# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode and corner, written flat
# ============================================================================

source flow/open.tcl
set corner $::env(CORNER)

# The top of the ECO revision is timed with the ECO slice's models.
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_libs [dict create]
  foreach name {SS TT FF} {
    dict set block_libs $name [list $::env(BLOCK_VIEWS)/${block_master}_$name.lib]
  }
}

open_views $::env(CHECKPOINT) $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Sign-off's reading of the SDC, in which the mode comes from SIGNOFF_MODE
# and scan_en is held by case analysis. A global named mode would turn it
# into the flow's reading. The port budgets count from the mean clock
# arrival of this corner, so each corner gets a file of its own.
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc constraints/$level.sdc

write_sdc -no_timestamp $::env(SDC_OUT)
