// ============================================================================
// bre_ingress.sv
// Network ingress four-entry flit buffer
// ============================================================================

module bre_ingress
  import bre_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic                    port_open,
  input  logic                    scan_en,

  // Network port
  input  logic                    net_in_valid,
  output logic                    net_in_ready,
  input  logic [ADDR_BITS-1:0]    net_in_addr,
  input  logic [OPCODE_BITS-1:0]  net_in_opcode,
  input  logic [BARRIER_BITS-1:0] net_in_barrier,
  input  logic [FLIT_BITS-1:0]    net_in_data,

  // Buffer head
  output logic                    head_valid,
  output logic [ADDR_BITS-1:0]    head_addr,
  output logic [OPCODE_BITS-1:0]  head_opcode,
  output logic [BARRIER_BITS-1:0] head_barrier,
  output logic [FLIT_BITS-1:0]    head_data,
  input  logic                    head_taken,

  output logic                    busy
);

  localparam int DEPTH = INGRESS_DEPTH;

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  // Each entry is clocked straight from the port pins through its own clock
  // gate, so no enable mux sits between a pin and its first flop. The valid
  // pin is stored raw and qualified afterwards by the entry's open flag.
  logic [DEPTH-1:0]                   entry_clk;
  logic [DEPTH-1:0]                   capture;
  logic [DEPTH-1:0]                   entry_valid;
  logic [DEPTH-1:0][ADDR_BITS-1:0]    entry_addr;
  logic [DEPTH-1:0][OPCODE_BITS-1:0]  entry_opcode;
  logic [DEPTH-1:0][BARRIER_BITS-1:0] entry_barrier;
  logic [DEPTH-1:0][FLIT_BITS-1:0]    entry_data;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

    logic                    valid;
    logic [ADDR_BITS-1:0]    addr;
    logic [OPCODE_BITS-1:0]  opcode;
    logic [BARRIER_BITS-1:0] barrier;
    logic [FLIT_BITS-1:0]    data;

    bre_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (capture[entry] | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      valid   <= net_in_valid;
      addr    <= net_in_addr;
      opcode  <= net_in_opcode;
      barrier <= net_in_barrier;
      data    <= net_in_data;
    end

    assign entry_valid[entry]   = valid;
    assign entry_addr[entry]    = addr;
    assign entry_opcode[entry]  = opcode;
    assign entry_barrier[entry] = barrier;
    assign entry_data[entry]    = data;

  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic [DEPTH-1:0] open;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] target_slot;
  logic             ready;
  logic             captured;
  logic             advance;

  assign held = open & entry_valid;

  // Move on only once the last capture turned out to hold a flit
  assign advance     = captured & |(write_slot & held);
  assign target_slot = advance ? {write_slot[DEPTH-2:0], write_slot[DEPTH-1]} : write_slot;

  // Capture on the ready that the port shows. The internal ready stays high
  // for two edges after core_rst_n closes the port, and a flit taken
  // then would still reach a slice although it was never accepted.
  assign capture     = net_in_ready ? target_slot : '0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      open       <= '0;
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      captured   <= 1'b0;
    end else begin
      open       <= (open & ~(head_taken ? read_slot : '0)) | capture;
      write_slot <= target_slot;
      captured   <= ready;
      if (head_taken) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Port ready
  // ==========================================================================

  // Ready counts the capture at the coming edge as a flit, because the valid
  // pin is only known after that edge.
  logic [3:0] held_count;
  logic [3:0] occupancy;

  always_comb begin
    held_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      held_count = held_count + 4'(held[entry]);
    end
  end

  assign occupancy = held_count + 4'(ready) - 4'(head_taken);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= occupancy < 4'(DEPTH);
    end
  end

  // Port closes asynchronously with core_rst_n
  assign net_in_ready = ready & port_open;

  // ==========================================================================
  // Head
  // ==========================================================================

  always_comb begin
    head_addr    = '0;
    head_opcode  = '0;
    head_barrier = '0;
    head_data    = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_slot[entry]) begin
        head_addr    = head_addr | entry_addr[entry];
        head_opcode  = head_opcode | entry_opcode[entry];
        head_barrier = head_barrier | entry_barrier[entry];
        head_data    = head_data | entry_data[entry];
      end
    end
  end

  assign head_valid = |(read_slot & held);
  assign busy       = |held;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  take_only_head : assert property (@(posedge core_clk) disable iff (!port_open) !head_taken || head_valid);
  never_overwrite : assert property (@(posedge core_clk) disable iff (!port_open) ~|(capture & held));

endmodule
