// ============================================================================
// bre_slice_deep_logic.v
// Slice whose access_mask passes nine logic cells
// ============================================================================

module bre_slice (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out,
                  reduce_valid, reduce_data, access_mask, reduce_credit, applied_valid);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input reduce_valid;
  input [1:0] reduce_data;
  input access_mask;
  output reduce_credit;
  output applied_valid;

  wire valid_buffered;
  wire valid_n;
  wire hold;
  wire data_enable;
  wire data_clk;
  wire first_n;
  wire second_next;
  wire second_d;
  wire second_n;
  wire second;
  wire mask_chain0;
  wire mask_chain1;
  wire mask_chain2;
  wire mask_chain3;
  wire mask_chain4;
  wire mask_chain5;
  wire mask_chain6;
  wire mask_chain7;
  wire mask_d;
  wire mask_n;

  // Valid register and the data clock gate
  BUFx2_ASAP7_75t_R valid_buffer (.A(reduce_valid), .Y(valid_buffered));
  SDFHx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(valid_buffered), .SE(scan_en), .SI(scan_in[0]), .QN(valid_n));
  AND2x2_ASAP7_75t_R gate_enable (.A(valid_buffered), .B(core_rst_n), .Y(data_enable));
  ICGx1_ASAP7_75t_R data_gate (.CLK(core_clk), .ENA(data_enable), .SE(scan_en), .GCLK(data_clk));
  SDFHx1_ASAP7_75t_R first_reg (.CLK(data_clk), .D(reduce_data[0]), .SE(scan_en), .SI(valid_n), .QN(first_n));

  // Enable mux and reset term ahead of D
  INVx1_ASAP7_75t_R hold_inverter (.A(valid_buffered), .Y(hold));
  AO22x1_ASAP7_75t_R second_mux (.A1(reduce_data[1]), .A2(valid_buffered), .B1(second), .B2(hold), .Y(second_next));
  AND2x2_ASAP7_75t_R second_reset (.A(second_next), .B(core_rst_n), .Y(second_d));
  SDFHx1_ASAP7_75t_R second_reg (.CLK(core_clk), .D(second_d), .SE(scan_en), .SI(first_n), .QN(second_n));
  INVx1_ASAP7_75t_R second_inverter (.A(second_n), .Y(second));

  // Mask through a long gate chain
  AND2x2_ASAP7_75t_R mask_stage0 (.A(access_mask), .B(core_rst_n), .Y(mask_chain0));
  AND2x2_ASAP7_75t_R mask_stage1 (.A(mask_chain0), .B(core_rst_n), .Y(mask_chain1));
  AND2x2_ASAP7_75t_R mask_stage2 (.A(mask_chain1), .B(core_rst_n), .Y(mask_chain2));
  AND2x2_ASAP7_75t_R mask_stage3 (.A(mask_chain2), .B(core_rst_n), .Y(mask_chain3));
  AND2x2_ASAP7_75t_R mask_stage4 (.A(mask_chain3), .B(core_rst_n), .Y(mask_chain4));
  AND2x2_ASAP7_75t_R mask_stage5 (.A(mask_chain4), .B(core_rst_n), .Y(mask_chain5));
  AND2x2_ASAP7_75t_R mask_stage6 (.A(mask_chain5), .B(core_rst_n), .Y(mask_chain6));
  AND2x2_ASAP7_75t_R mask_stage7 (.A(mask_chain6), .B(core_rst_n), .Y(mask_chain7));
  AND2x2_ASAP7_75t_R mask_reset (.A(mask_chain7), .B(core_rst_n), .Y(mask_d));
  SDFHx1_ASAP7_75t_R mask_reg (.CLK(core_clk), .D(mask_d), .SE(scan_en), .SI(second_n), .QN(mask_n));

  // Outputs
  INVx2_ASAP7_75t_R credit_driver (.A(valid_n), .Y(reduce_credit));
  BUFx2_ASAP7_75t_R applied_driver (.A(second_n), .Y(applied_valid));
  BUFx2_ASAP7_75t_R scan_driver (.A(mask_n), .Y(scan_out[0]));
endmodule
