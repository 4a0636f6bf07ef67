# ============================================================================
# bre_engine.sdc
# Engine top constraints, functional and scan shift modes
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty. The mode (func or shift)
# comes from the variable mode or from the sign-off mode name.
if {[info exists ::mode]} {
  set sdc_mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period   [dict get {func 1176 shift 10000} $sdc_mode]
set fabric_period [dict get {func 2000 shift 10000} $sdc_mode]
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Test mode and scan
# ----------------------------------------------------------------------------

# Shift holds the scan enable and the test mode high, so the reset
# synchronizers pass the port resets straight through.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# The tester holds both resets released through the shift. Left free, the
# test mode passes them around their synchronizers to every register's
# clear and gate enable and to the ready ports, which the functional
# mode's 1 ns bound cannot reach in the shift mode (r18: -486.3 ps at 711
# endpoints, and -5,115.3 ps through the ports' 5 ns output delay). Their
# timing is the functional mode's.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
}

# test_mode is tied low in functional operation. Without this, the reset
# bypass mux would time test_mode through to net_in_ready and lsu_req_ready
# as a port-to-port path that no budget can hold.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Functional operation holds scan_en low, and the tester changes it only
# between slow shift cycles, so sign-off holds it at 0. Flow sessions set
# ::mode and leave it free, so that its tree is buffered and timed in one
# core cycle and the shift paths get hold repair.
if {$sdc_mode eq "func" && ![info exists ::mode]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Shift runs every interface at half of its 10 ns period.
set budgets [dict create \
  func  [list 765 530 1000] \
  shift [list [expr {0.50 * $core_period}] [expr {0.50 * $core_period}] [expr {0.50 * $fabric_period}]]]
lassign [dict get $budgets $sdc_mode] lsu_budget net_budget ahb_budget

# LSU port, south edge
set lsu_inputs  [get_ports {lsu_req_valid lsu_req_kind* lsu_req_addr* lsu_req_mask* lsu_req_tag* lsu_req_wdata*}]
set lsu_outputs [get_ports {lsu_req_ready lsu_rsp_* lsu_done_*}]
set_input_delay  {*}$core_outside -max $lsu_budget $lsu_inputs
set_input_delay  {*}$core_outside -min 0   $lsu_inputs
set_output_delay {*}$core_outside -max $lsu_budget $lsu_outputs
set_output_delay {*}$core_outside -min 0   $lsu_outputs

# Network ingress and egress, north edge
set net_inputs  [get_ports {net_in_valid net_in_addr* net_in_opcode* net_in_barrier* net_in_data*}]
set net_outputs [get_ports {net_in_ready net_out_*}]
set_input_delay  {*}$core_outside -max $net_budget $net_inputs
set_input_delay  {*}$core_outside -min 0   $net_inputs
set_output_delay {*}$core_outside -max $net_budget $net_outputs
set_output_delay {*}$core_outside -min 0   $net_outputs

# Test ports. Nothing samples the scan ports at core speed, so the
# functional mode gives them no outside share and asks only that their
# paths fit in one core cycle. The shift mode, in which the tester uses
# them, gives them half of its 10 ns period, as it does test_mode.
set scan_inputs [get_ports {scan_en scan_in*}]
if {$sdc_mode eq "func" && ![info exists ::mode]} {
  # Sign-off times one corner a session and takes a zero share only from a
  # maximum above the mean and a minimum below it, so the delays are set
  # from the mean itself, 1 ps to each side. A reference register is only
  # near the mean, and its offset read as a share of up to 0.4 fs on the
  # wrong side (r23).
  set mean [mean_clock_arrival core_clk]
  set_input_delay  -clock core_clk -max [expr {$mean + 1}] $scan_inputs
  set_input_delay  -clock core_clk -min [expr {$mean - 1}] $scan_inputs
  set_output_delay -clock core_clk -max [expr {1 - $mean}] [get_ports scan_out*]
  set_output_delay -clock core_clk -min [expr {-1 - $mean}] [get_ports scan_out*]
} else {
  set scan_share [dict get [dict create func 0 shift [expr {0.50 * $core_period}]] $sdc_mode]
  set_input_delay  {*}$core_outside -max $scan_share $scan_inputs
  set_input_delay  {*}$core_outside -min 0 $scan_inputs
  set_output_delay {*}$core_outside -max $scan_share [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
}
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports test_mode]
set_input_delay  {*}$core_outside -min 0 [get_ports test_mode]
if {[info exists ::mode]} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Fabric clock interface
# ----------------------------------------------------------------------------

# AHB-Lite register port, west edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously, and each also forces ready ports low
# through a port synchronizer's clear (the core reset the core ports' readies
# and the four event valids, the fabric reset ahb_hreadyout), so their
# arrival has no relation to either clock. They are timed from the pin
# and bounded below, where a clocked budget would count the output delay of
# the ready ports twice.
set resets [get_ports {core_rst_n fabric_rst_n}]
set_input_delay {*}$core_outside   0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]

# Reset assertion reaches the synchronizers and the ready ports within one
# nanosecond. Release is resynchronized, so it has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The AHB-Lite slave crosses to the core by a four-phase request and
# acknowledge through two-flop synchronizers. Each crossing is bounded to
# one nanosecond so that the data settles before the request is seen, and
# has no hold relation between the asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Flow sessions leave scan_en free, so that its tree is buffered and the
# shift paths get hold repair. The tester changes scan_en only between
# cycles of the 10 ns shift clock, and sign-off holds it constant in both
# modes, so no core-cycle path starts at it. The flow bounds its tree, to
# the scan enables of both clocks' registers, by the shift mode's test-input
# budget of half the shift period. Timed in one core cycle instead, the
# tree across the top came to 1.5 ns at global route (run r17), and setup
# repair spent its moves on those pins.
if {[info exists ::mode]} {
  set_max_delay 5000 -from [get_ports scan_en]
}
