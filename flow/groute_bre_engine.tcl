# ============================================================================
# groute_bre_engine.tcl
# Options of the engine top's repair on global routes
# ============================================================================

# The settings' repair_timing adds these options in the global route stage.
# Setup repair inside the incremental global route stopped twice at the
# same gcell edge, whose usage had wrapped below zero (GRT-0228), before
# its first report line, with the tree of run r18; the run of r17, on
# another tree, had removed 162 buffers there without it. Buffer removal
# merges two routed nets into one, so setup repair here keeps every buffer.
proc groute_repair_options {args} {
  if {"-setup" in $args} {
    return {-skip_buffer_removal}
  }
  return {}
}
