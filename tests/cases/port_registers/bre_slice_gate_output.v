// ============================================================================
// bre_slice_gate_output.v
// Slice whose applied_valid leaves a gate
// ============================================================================

module bre_slice (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out,
                  reduce_valid, reduce_credit, applied_valid);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input reduce_valid;
  output reduce_credit;
  output applied_valid;

  wire valid_buffered;
  wire valid_n;
  wire applied_n;

  BUFx2_ASAP7_75t_R valid_buffer (.A(reduce_valid), .Y(valid_buffered));
  SDFHx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(valid_buffered), .SE(scan_en), .SI(scan_in[0]), .QN(valid_n));
  INVx2_ASAP7_75t_R credit_driver (.A(valid_n), .Y(reduce_credit));
  SDFHx1_ASAP7_75t_R applied_reg (.CLK(core_clk), .D(valid_n), .SE(scan_en), .SI(valid_n), .QN(applied_n));
  NAND2x1_ASAP7_75t_R applied_driver (.A(applied_n), .B(valid_n), .Y(applied_valid));
  BUFx2_ASAP7_75t_R scan_driver (.A(applied_n), .Y(scan_out[0]));
endmodule
