// ============================================================================
// bre_request_queue.sv
// Network reduce queue with a registered head word
// ============================================================================

module bre_request_queue
  import bre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Flits from the crossbar
  input  logic                       reduce_valid,
  input  logic [SLICE_ADDR_BITS-1:0] reduce_addr,
  input  logic [OPCODE_BITS-1:0]     reduce_opcode,
  input  logic [BARRIER_BITS-1:0]    reduce_barrier,
  input  logic [FLIT_BITS-1:0]       reduce_data,
  output logic                       reduce_credit,

  // Head word, offered to the I stage
  output logic                       head_valid,
  output logic [1:0]                 head_subbank,
  output logic [SUBBANKS-1:0]        head_onehot,
  output logic [ROW_BITS-1:0]        head_row,
  output logic                       head_half,
  output logic [1:0]                 head_entry,
  input  logic                       issue,

  // Word that replaces the head when it is taken
  output logic                       advance_valid,
  output logic [1:0]                 advance_subbank,
  output logic [ROW_BITS-1:0]        advance_row,

  // Operand read for the R stage
  input  logic [1:0]                 read_entry,
  input  logic [READ_GROUPS-1:0]     read_half,
  input  logic                       release_entry,
  output logic [WORD_BITS-1:0]       read_data,
  output logic [OPCODE_BITS-1:0]     read_opcode,
  output logic [BARRIER_BITS-1:0]    read_barrier
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // An entry is written straight from the ports through its own clock gate,
  // and stays until the second word of its flit has left the R stage,
  // because the R stage reads the operand, opcode and barrier from it.
  logic [1:0]                 write_entry;
  logic [SLICE_ADDR_BITS-1:0] entry_addr    [QUEUE_DEPTH];
  logic [OPCODE_BITS-1:0]     entry_opcode  [QUEUE_DEPTH];
  logic [BARRIER_BITS-1:0]    entry_barrier [QUEUE_DEPTH];
  logic [FLIT_BITS-1:0]       entry_data    [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                       load;
    logic                       gated_clk;
    logic [SLICE_ADDR_BITS-1:0] addr;
    logic [OPCODE_BITS-1:0]     opcode;
    logic [BARRIER_BITS-1:0]    barrier;
    logic [FLIT_BITS-1:0]       data;

    assign load = (reduce_valid && write_entry == 2'(entry)) || !rst_n;

    bre_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr    <= reduce_addr;
      opcode  <= reduce_opcode;
      barrier <= reduce_barrier;
      data    <= reduce_data;
    end

    assign entry_addr[entry]    = addr;
    assign entry_opcode[entry]  = opcode;
    assign entry_barrier[entry] = barrier;
    assign entry_data[entry]    = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 2'd0;
    end else if (reduce_valid) begin
      write_entry <= write_entry + 2'd1;
    end
  end

  // ==========================================================================
  // Flits waiting behind the head
  // ==========================================================================

  logic       [1:0] next_entry;
  logic       [2:0] stored;
  logic             second_half;
  logic             take;
  logic             load_flit;

  assign second_half = head_valid && !head_half;
  assign take        = issue || !head_valid;
  assign load_flit   = take && !second_half && stored != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored     <= 3'd0;
      next_entry <= 2'd0;
    end else begin
      stored <= stored + 3'(reduce_valid) - 3'(load_flit);
      if (load_flit) begin
        next_entry <= next_entry + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Head word
  // ==========================================================================

  logic [SLICE_ADDR_BITS-1:0] next_addr;

  assign next_addr       = entry_addr[next_entry];
  assign advance_valid   = second_half || stored != 3'd0;
  assign advance_subbank = second_half ? {head_subbank[1], 1'b1} : {next_addr[0], 1'b0};
  assign advance_row     = second_half ? head_row : next_addr[SLICE_ADDR_BITS-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= advance_valid;
    end
  end

  // Fields are qualified by head_valid and need no reset
  always_ff @(posedge clk) begin
    if (take) begin
      head_subbank <= advance_subbank;
      head_onehot  <= SUBBANKS'(1) << advance_subbank;
      head_row     <= advance_row;
      head_half    <= second_half;
      if (!second_half) begin
        head_entry <= next_entry;
      end
    end
  end

  // ==========================================================================
  // Operand read and credit
  // ==========================================================================

  logic [FLIT_BITS-1:0] read_flit;

  assign read_flit    = entry_data[read_entry];
  assign read_opcode  = entry_opcode[read_entry];
  assign read_barrier = entry_barrier[read_entry];

  // Each byte group has its own half select
  localparam int GROUP_BITS = WORD_BITS / READ_GROUPS;

  for (genvar group = 0; group < READ_GROUPS; group++) begin : g_read_group
    assign read_data[group*GROUP_BITS +: GROUP_BITS] = read_half[group]
      ? read_flit[WORD_BITS + group*GROUP_BITS +: GROUP_BITS]
      : read_flit[group*GROUP_BITS +: GROUP_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_credit <= 1'b0;
    end else begin
      reduce_credit <= release_entry;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!issue || head_valid);
      assert (stored <= 3'(QUEUE_DEPTH));
    end
  end

endmodule
