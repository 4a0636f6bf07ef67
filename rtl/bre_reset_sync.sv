// ============================================================================
// bre_reset_sync.sv
// Reset synchronizer, asynchronous assert
// ============================================================================

module bre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synced_rst_n
);

  logic first_stage;
  logic second_stage;

  // Kept apart from equal synchronizers, which are placed at other edges
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test drives the reset straight from the port
  assign synced_rst_n = test_mode ? rst_n : second_stage;

endmodule
