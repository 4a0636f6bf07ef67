# ============================================================================
# model_limits.tcl
# Slew limit on the inputs of a written timing model
# ============================================================================

# The model carries no slew limit on its inputs, so the level above let
# long wires reach them slowly (r47: 1,776 of the top's 4,496 slice input
# pins over 300 ps, up to 860 ps), beyond the slews that the slice's
# sign-off saw behind its driving cell. Every input takes the cells' own
# limit, so that the level above repairs these wires like any other.
set input_slew_limit 320.0

proc limit_input_slew {path} {
  global input_slew_limit
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> time_unit]} {
    error "limit_input_slew: no time unit in $path"
  }
  set limit [expr {$time_unit eq "ns" ? $input_slew_limit / 1000.0 : $input_slew_limit}]
  set count [regsub -all -line {^(\s*)direction\s*:\s*input\s*;\s*$} $text "&\n\\1max_transition : $limit;" text]
  if {$count == 0} {
    error "limit_input_slew: no input pins in $path"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "limit_input_slew: max_transition $limit on $count input pins and buses of $path"
}
