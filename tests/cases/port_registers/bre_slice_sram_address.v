// ============================================================================
// bre_slice_sram_address.v
// Slice whose reduce_data reaches an SRAM pin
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
  wire mask_decoded;
  wire mask_held;
  wire mask_d;
  wire mask_n;
  wire [7:0] address;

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

  // Mask decode and enable
  NOR2x1_ASAP7_75t_R mask_decode (.A(access_mask), .B(first_n), .Y(mask_decoded));
  AND2x2_ASAP7_75t_R mask_hold (.A(mask_n), .B(first_n), .Y(mask_held));
  AO21x1_ASAP7_75t_R mask_enable (.A1(mask_decoded), .A2(valid_buffered), .B(mask_held), .Y(mask_d));
  SDFHx1_ASAP7_75t_R mask_reg (.CLK(core_clk), .D(mask_d), .SE(scan_en), .SI(second_n), .QN(mask_n));

  // Outputs
  INVx2_ASAP7_75t_R credit_driver (.A(valid_n), .Y(reduce_credit));
  BUFx2_ASAP7_75t_R applied_driver (.A(second_n), .Y(applied_valid));
  BUFx2_ASAP7_75t_R scan_driver (.A(mask_n), .Y(scan_out[0]));

  // SRAM address
  INVx1_ASAP7_75t_R address_inverter (.A(reduce_data[0]), .Y(address[0]));
  fakeram_256x128 sram (.clk(core_clk), .addr_in(address), .ce_in(second), .we_in(first_n));
endmodule
