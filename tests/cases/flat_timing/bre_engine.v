// ============================================================================
// bre_engine.v
// Eight slices in a chain between two top registers
// ============================================================================

module bre_engine (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;

  wire in_n;
  wire link0;
  wire link1;
  wire link2;
  wire link3;
  wire link4;
  wire link5;
  wire link6;
  wire link7;
  wire out_n;

  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(core_clk), .D(in_data), .QN(in_n));
  bre_slice u_slice0 (.core_clk(core_clk), .d(in_n), .q(link0));
  bre_slice u_slice1 (.core_clk(core_clk), .d(link0), .q(link1));
  bre_slice u_slice2 (.core_clk(core_clk), .d(link1), .q(link2));
  bre_slice u_slice3 (.core_clk(core_clk), .d(link2), .q(link3));
  bre_slice u_slice4 (.core_clk(core_clk), .d(link3), .q(link4));
  bre_slice u_slice5 (.core_clk(core_clk), .d(link4), .q(link5));
  bre_slice u_slice6 (.core_clk(core_clk), .d(link5), .q(link6));
  bre_slice u_slice7 (.core_clk(core_clk), .d(link6), .q(link7));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(core_clk), .D(link7), .QN(out_n));
  BUFx2_ASAP7_75t_R out_buffer (.A(out_n), .Y(out_data));
endmodule
