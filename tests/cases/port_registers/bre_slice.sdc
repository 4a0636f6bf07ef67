# ============================================================================
# bre_slice.sdc
# Clock of the port register cases
# ============================================================================

create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_delay  -clock core_clk 400 [get_ports reduce_valid]
set_output_delay -clock core_clk 400 [get_ports {reduce_credit applied_valid}]
