// ============================================================================
// bre_engine_ready_logic.v
// Engine whose lsu_req_ready passes extra logic
// ============================================================================

module bre_engine (core_clk, core_rst_n, scan_en, test_mode,
                   lsu_req_valid, lsu_req_wdata, lsu_req_ready,
                   net_in_valid, net_in_ready);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input lsu_req_valid;
  input [1:0] lsu_req_wdata;
  output lsu_req_ready;
  input net_in_valid;
  output net_in_ready;

  wire high;
  wire first_n;
  wire second_n;
  wire second;
  wire test_mode_n;
  wire core_reset_n;
  wire lsu_ready_n;
  wire lsu_ready;
  wire lsu_ready_gated;
  wire net_ready_n;
  wire net_ready;
  wire net_ready_gated;
  wire wdata_buffered;
  wire entry_clk;
  wire lsu_ready_or;

  // Core reset synchronizer and its test-mode bypass
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.first_stage$_DFF_PN0_  (.CLK(core_clk), .D(high), .RESETN(core_rst_n), .SETN(high), .QN(first_n));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.second_stage$_DFF_PN0_  (.CLK(core_clk), .D(first_n), .RESETN(core_rst_n), .SETN(high), .QN(second_n));
  INVx1_ASAP7_75t_R second_inverter (.A(second_n), .Y(second));
  INVx1_ASAP7_75t_R test_inverter (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R bypass (.A1(test_mode), .A2(core_rst_n), .B1(test_mode_n), .B2(second), .Y(core_reset_n));

  // Ready registers
  DFFHQNx1_ASAP7_75t_R \u_lsu_port.ready$_DFF_P_  (.CLK(core_clk), .D(net_in_valid), .QN(lsu_ready_n));
  INVx1_ASAP7_75t_R lsu_ready_inverter (.A(lsu_ready_n), .Y(lsu_ready));
  OR2x2_ASAP7_75t_R lsu_ready_extra (.A(lsu_ready), .B(net_in_valid), .Y(lsu_ready_or));
  AND2x2_ASAP7_75t_R lsu_ready_gate (.A(lsu_ready_or), .B(core_reset_n), .Y(lsu_ready_gated));
  BUFx2_ASAP7_75t_R lsu_ready_driver (.A(lsu_ready_gated), .Y(lsu_req_ready));
  DFFHQNx1_ASAP7_75t_R \u_ingress.ready$_DFF_P_  (.CLK(core_clk), .D(lsu_req_valid), .QN(net_ready_n));
  INVx1_ASAP7_75t_R net_ready_inverter (.A(net_ready_n), .Y(net_ready));
  AND2x2_ASAP7_75t_R net_ready_gate (.A(core_reset_n), .B(net_ready), .Y(net_ready_gated));
  BUFx2_ASAP7_75t_R net_ready_driver (.A(net_ready_gated), .Y(net_in_ready));

  // Skid register entry on its own gated clock
  ICGx1_ASAP7_75t_R \u_lsu_port.g_entry[0].u_gate.u_cell  (.CLK(core_clk), .ENA(lsu_ready), .SE(scan_en), .GCLK(entry_clk));
  DFFHQNx1_ASAP7_75t_R \u_lsu_port.g_entry[0].valid$_DFF_P_  (.CLK(entry_clk), .D(lsu_req_valid), .QN());
  BUFx2_ASAP7_75t_R wdata_buffer (.A(lsu_req_wdata[0]), .Y(wdata_buffered));
  DFFHQNx1_ASAP7_75t_R \u_lsu_port.g_entry[0].wdata[0]$_DFF_P_  (.CLK(entry_clk), .D(wdata_buffered), .QN());
  DFFHQNx1_ASAP7_75t_R \u_lsu_port.g_entry[0].wdata[1]$_DFF_P_  (.CLK(entry_clk), .D(lsu_req_wdata[1]), .QN());
endmodule
