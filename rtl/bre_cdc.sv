// ============================================================================
// bre_cdc.sv
// Register access crossing, fabric to core
// ============================================================================

module bre_cdc #(
  parameter int INDEX_BITS = 5
) (
  // Fabric side
  input  logic                  fabric_clk,
  input  logic                  fabric_reset_n,
  input  logic                  launch,
  input  logic [INDEX_BITS-1:0] launch_index,
  input  logic                  launch_write,
  input  logic [31:0]           launch_wdata,
  output logic                  done,
  output logic [31:0]           done_rdata,

  // Core side
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  output logic                  core_access,
  output logic [INDEX_BITS-1:0] core_index,
  output logic                  core_write,
  output logic [31:0]           core_wdata,
  input  logic [31:0]           core_rdata
);

  // ==========================================================================
  // Fabric request
  // ==========================================================================

  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic start;

  // The acknowledge synchronizer has no reset, so a request is raised only
  // once it reads low.
  bre_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // After a fabric reset the core may still answer the abandoned request,
  // later than the synchronizer above can show. The first new request waits
  // until such an acknowledge has fallen and its fall has crossed back.
  // Seven cycles cover a core period of up to 1.5 fabric periods.
  localparam int SETTLE_CYCLES = 7;

  logic [2:0] settle_count;
  logic       settled;

  assign settled = settle_count == 3'd0;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      settle_count <= 3'(SETTLE_CYCLES);
    end else if (!settled) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign start = launch & ~request & ~acknowledge_seen & settled;
  assign done  = request & acknowledge_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // Held stable from the rise of the request to the fall of the acknowledge,
  // which a core reset does not bring forward
  always_ff @(posedge fabric_clk) begin
    if (start) begin
      core_index <= launch_index;
      core_write <= launch_write;
      core_wdata <= launch_wdata;
    end
  end

  // ==========================================================================
  // Core acknowledge
  // ==========================================================================

  logic request_synced;
  logic request_seen;

  bre_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  // A request that meets a core reset waits here until the reset ends
  assign request_seen = request_synced & core_reset_n;
  assign core_access  = request_seen & ~acknowledge;

  // A core reset keeps an acknowledge up until the request that it answers
  // has fallen. Cleared at once, it would let the core take that request,
  // still high in its synchronizer after the reset, as a new one, perform
  // it again and answer the fabric's next request with its data.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= acknowledge & request_synced;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Held stable while the acknowledge is up
  always_ff @(posedge core_clk) begin
    if (core_access) begin
      done_rdata <= core_rdata;
    end
  end

endmodule
