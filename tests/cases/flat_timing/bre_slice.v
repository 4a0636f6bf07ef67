// ============================================================================
// bre_slice.v
// Two-cell slice for the flat timing check
// ============================================================================

module bre_slice (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire stored_n;

  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(d), .QN(stored_n));
  INVx2_ASAP7_75t_R drive (.A(stored_n), .Y(q));
endmodule
