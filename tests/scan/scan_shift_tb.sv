// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of one level
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, longest chain and chain_length(), written beside the
  // netlist from the chain file of each level
  `include "chain_lengths.svh"

  localparam int ALTERNATING = 64;
  localparam int WALKING     = 64;
  localparam int PATTERN     = ALTERNATING + WALKING + LONGEST;
  localparam int CYCLES      = PATTERN + LONGEST + 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic               clock = 1'b0;
  logic [PORTS-1:0]   scan_in = '0;
  wire  [PORTS-1:0]   scan_out;

  always #5 clock = ~clock;

`ifdef ENGINE
  bre_engine dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .fabric_clk   (clock),
    .fabric_rst_n (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  bre_slice dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Alternating bits, then a single one whose place differs by chain, then
  // a pseudo-random stretch longer than the longest chain. The stretch is
  // seeded by the port, so that two crossed chains do not agree.
  function automatic logic pattern(input int port, input int step);
    logic [31:0] mix;
    if (step < ALTERNATING) begin
      return step[0];
    end
    if (step < ALTERNATING + WALKING) begin
      return step == ALTERNATING + 1 + port % (WALKING - 2);
    end
    mix = step * 32'h9E37_79B1 ^ port * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Every SDFH flop inverts, so a chain of odd length returns the pattern
  // inverted. Bit k of the pattern enters on clock edge k and must be seen
  // at the scan output between edges k + length - 1 and k + length.
  int mismatches [PORTS];
  int first_miss [PORTS];

  initial begin
    int length;
    int passed;
    int failed;
    logic expected;

    for (int port = 0; port < PORTS; port++) begin
      mismatches[port] = 0;
      first_miss[port] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int port = 0; port < PORTS; port++) begin
        length = chain_length(port);
        if (cycle >= length && cycle - length < PATTERN) begin
          expected = pattern(port, cycle - length) ^ length[0];
          if (scan_out[port] !== expected) begin
            if (mismatches[port] == 0) begin
              first_miss[port] = cycle - length;
            end
            mismatches[port]++;
          end
        end
        scan_in[port] = cycle < PATTERN ? pattern(port, cycle) : 1'b0;
      end
    end

    // Verdict by chain
    passed = 0;
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      length = chain_length(port);
      if (mismatches[port] == 0) begin
        passed++;
        $display("pass scan chain %0d, %0d flops", port, length);
      end else begin
        failed++;
        $display("FAIL scan chain %0d, %0d flops: %0d of %0d bits wrong, first at pattern bit %0d",
                 port, length, mismatches[port], PATTERN, first_miss[port]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
