# ============================================================================
# bre_engine.sdc
# Constraints of the two-level flat timing case
# ============================================================================

if {[info exists ::mode]} {
  set sdc_mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set core_period [dict get {func 1176 shift 10000} $sdc_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports in_data]
set_load 5 [all_outputs]

# The input reaches its register with no cell between, so the outside
# holds it for 50 ps.
set_input_delay  -clock core_clk -max [expr {0.50 * $core_period}] [get_ports in_data]
set_input_delay  -clock core_clk -min 50 [get_ports in_data]
set_output_delay -clock core_clk -max [expr {0.50 * $core_period}] [get_ports out_data]
set_output_delay -clock core_clk -min 0 [get_ports out_data]
