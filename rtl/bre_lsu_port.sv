// ============================================================================
// bre_lsu_port.sv
// LSU request skid register and load return merge
// ============================================================================

module bre_lsu_port
  import bre_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset_n,
  input  logic                                port_open,
  input  logic                                scan_en,

  // LSU requests
  input  logic                                lsu_req_valid,
  output logic                                lsu_req_ready,
  input  logic [KIND_BITS-1:0]                lsu_req_kind,
  input  logic [ADDR_BITS-1:0]                lsu_req_addr,
  input  logic [MASK_BITS-1:0]                lsu_req_mask,
  input  logic [TAG_BITS-1:0]                 lsu_req_tag,
  input  logic [FLIT_BITS-1:0]                lsu_req_wdata,

  // Loads and stores to the crossbar
  output logic                                access_request,
  output logic                                access_store,
  output logic [ADDR_BITS-1:0]                access_addr,
  output logic [MASK_BITS-1:0]                access_mask,
  output logic [TAG_BITS-1:0]                 access_tag,
  output logic [FLIT_BITS-1:0]                access_wdata,
  input  logic                                access_taken,

  // Barrier arms
  output logic [BARRIERS-1:0]                 arm_select,
  output logic [ARM_BYTES_BITS-5:0]           arm_units,

  // Request errors
  output logic                                kind_error,
  output logic                                arm_error,

  // Load responses from the slices
  input  logic [SLICES-1:0]                   response_valid,
  input  logic [SLICES-1:0][TAG_BITS-1:0]     response_tag,
  input  logic [SLICES-1:0][FLIT_BITS-1:0]    response_data,
  output logic [SLICES-1:0]                   response_credit,

  // LSU responses
  output logic                                lsu_rsp_valid,
  output logic [TAG_BITS-1:0]                 lsu_rsp_tag,
  output logic [FLIT_BITS-1:0]                lsu_rsp_rdata,

  output logic                                busy
);

  localparam int DEPTH = 2;

  // ==========================================================================
  // Skid entries
  // ==========================================================================

  // The request pins go straight to flops, as the LSU budget leaves no time
  // for logic. Each entry has its own clock gate, and the valid pin is stored
  // raw and qualified afterwards by the entry's open flag.
  logic [DEPTH-1:0]                entry_clk;
  logic [DEPTH-1:0]                capture;
  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][KIND_BITS-1:0] entry_kind;
  logic [DEPTH-1:0][ADDR_BITS-1:0] entry_addr;
  logic [DEPTH-1:0][MASK_BITS-1:0] entry_mask;
  logic [DEPTH-1:0][TAG_BITS-1:0]  entry_tag;
  logic [DEPTH-1:0][FLIT_BITS-1:0] entry_wdata;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

    logic                 valid;
    logic [KIND_BITS-1:0] kind;
    logic [ADDR_BITS-1:0] addr;
    logic [MASK_BITS-1:0] mask;
    logic [TAG_BITS-1:0]  tag;
    logic [FLIT_BITS-1:0] wdata;

    bre_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (capture[entry] | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      valid <= lsu_req_valid;
      kind  <= lsu_req_kind;
      addr  <= lsu_req_addr;
      mask  <= lsu_req_mask;
      tag   <= lsu_req_tag;
      wdata <= lsu_req_wdata;
    end

    assign entry_valid[entry] = valid;
    assign entry_kind[entry]  = kind;
    assign entry_addr[entry]  = addr;
    assign entry_mask[entry]  = mask;
    assign entry_tag[entry]   = tag;
    assign entry_wdata[entry] = wdata;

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
  logic             head_valid;
  logic             head_taken;

  assign held = open & entry_valid;

  // Move on only once the last capture turned out to hold a request
  assign advance     = captured & |(write_slot & held);
  assign target_slot = advance ? {write_slot[0], write_slot[1]} : write_slot;

  // Capture on the ready that the port shows. The internal ready stays high
  // for two edges after core_rst_n closes the port, and a request taken
  // then would still reach a slice although it was never accepted.
  assign capture     = lsu_req_ready ? target_slot : '0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      open       <= '0;
      write_slot <= 2'b01;
      read_slot  <= 2'b01;
      captured   <= 1'b0;
    end else begin
      open       <= (open & ~(head_taken ? read_slot : '0)) | capture;
      write_slot <= target_slot;
      captured   <= ready;
      if (head_taken) begin
        read_slot <= {read_slot[0], read_slot[1]};
      end
    end
  end

  // ==========================================================================
  // Port ready
  // ==========================================================================

  // Ready counts the capture at the coming edge as a request, because the
  // valid pin is only known after that edge.
  logic [1:0] occupancy;

  assign occupancy = 2'(held[0]) + 2'(held[1]) + 2'(ready) - 2'(head_taken);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= occupancy < 2'(DEPTH);
    end
  end

  // Port closes asynchronously with core_rst_n
  assign lsu_req_ready = ready & port_open;

  // ==========================================================================
  // Head
  // ==========================================================================

  logic [KIND_BITS-1:0] head_kind;
  logic                 head_access;

  assign head_valid   = |(read_slot & held);
  assign head_kind    = read_slot[0] ? entry_kind[0] : entry_kind[1];
  assign access_addr  = read_slot[0] ? entry_addr[0] : entry_addr[1];
  assign access_mask  = read_slot[0] ? entry_mask[0] : entry_mask[1];
  assign access_tag   = read_slot[0] ? entry_tag[0] : entry_tag[1];
  assign access_wdata = read_slot[0] ? entry_wdata[0] : entry_wdata[1];

  assign head_access    = (head_kind == KIND_LOAD) | (head_kind == KIND_STORE);
  assign access_request = head_valid & head_access;
  assign access_store   = head_kind == KIND_STORE;

  // Arms and unused kinds leave at once
  assign head_taken = access_taken | (head_valid & ~head_access);

  // ==========================================================================
  // Arms and request errors
  // ==========================================================================

  logic head_arm;

  assign head_arm = head_valid & (head_kind == KIND_ARM);

  // The barrier is decoded ahead of the register to shorten the count update
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      arm_select <= '0;
      arm_error  <= 1'b0;
      kind_error <= 1'b0;
    end else begin
      for (int barrier = 0; barrier < BARRIERS; barrier++) begin
        arm_select[barrier] <= head_arm & (access_addr[BARRIER_BITS-1:0] == BARRIER_BITS'(barrier));
      end
      arm_error  <= head_arm & (access_wdata[3:0] != 4'd0);
      kind_error <= head_valid & ~head_access & ~(head_kind == KIND_ARM);
    end
  end

  always_ff @(posedge core_clk) begin
    arm_units <= access_wdata[ARM_BYTES_BITS-1:4];
  end

  // ==========================================================================
  // Landing registers
  // ==========================================================================

  logic [SLICES-1:0]                landing_clk;
  logic [SLICES-1:0]                landing_valid;
  logic [SLICES-1:0][TAG_BITS-1:0]  landing_tag;
  logic [SLICES-1:0][FLIT_BITS-1:0] landing_data;
  logic [SLICES-1:0]                take;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_landing

    logic [TAG_BITS-1:0]  tag;
    logic [FLIT_BITS-1:0] data;

    bre_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (response_valid[slice] | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (landing_clk[slice])
    );

    always_ff @(posedge landing_clk[slice]) begin
      tag  <= response_tag[slice];
      data <= response_data[slice];
    end

    assign landing_tag[slice]  = tag;
    assign landing_data[slice] = data;

  end

  // ==========================================================================
  // Round-robin merge
  // ==========================================================================

  // The merge's grant is a register, computed a cycle ahead from the
  // landing state that the coming edge loads. The arbitration then sits on
  // the slices' response_valid wires, which had over 600 ps to spare in
  // r33, and not ahead of the 262-bit data select (r33: -127.3 ps at SS
  // from above_last through the grant to lsu_rsp_rdata).
  logic [SLICES-1:0] landing_next;
  logic [SLICES-1:0] above_last;
  logic [SLICES-1:0] above_next;
  logic [SLICES-1:0] masked_next;
  logic [SLICES-1:0] take_next;

  function automatic logic [SLICES-1:0] lowest(input logic [SLICES-1:0] requests);
    lowest = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (requests[slice]) begin
        lowest = '0;
        lowest[slice] = 1'b1;
      end
    end
  endfunction

  assign landing_next = (landing_valid & ~take) | response_valid;
  assign above_next   = (landing_valid != '0) ? ~(take | (take - 1'b1)) : above_last;
  assign masked_next  = landing_next & above_next;
  assign take_next    = (masked_next != '0) ? lowest(masked_next) : lowest(landing_next);

  // A slice sends only while it holds the credit, so a full landing register
  // never receives a second response.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      landing_valid   <= '0;
      above_last      <= '0;
      take            <= '0;
      response_credit <= '0;
    end else begin
      landing_valid   <= landing_next;
      above_last      <= above_next;
      take            <= take_next;
      response_credit <= take;
    end
  end

  // ==========================================================================
  // LSU response register
  // ==========================================================================

  logic                 response_clk;
  logic [TAG_BITS-1:0]  merge_tag;
  logic [FLIT_BITS-1:0] merge_data;

  always_comb begin
    merge_tag  = '0;
    merge_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (take[slice]) begin
        merge_tag  = merge_tag | landing_tag[slice];
        merge_data = merge_data | landing_data[slice];
      end
    end
  end

  bre_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      ((landing_valid != '0) | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    lsu_rsp_tag   <= merge_tag;
    lsu_rsp_rdata <= merge_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lsu_rsp_valid <= 1'b0;
    end else begin
      lsu_rsp_valid <= landing_valid != '0;
    end
  end

  // ==========================================================================
  // Loads in flight
  // ==========================================================================

  logic [7:0] loads_pending;
  logic [3:0] landed;
  logic       load_sent;

  assign load_sent = access_taken & ~access_store;

  always_comb begin
    landed = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      landed = landed + 4'(response_valid[slice]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      loads_pending <= '0;
    end else begin
      loads_pending <= loads_pending + 8'(load_sent) - 8'(landed);
    end
  end

  assign busy = (held != '0) | (landing_valid != '0) | lsu_rsp_valid | (loads_pending != '0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  take_only_access : assert property (@(posedge core_clk) disable iff (!port_open) !access_taken || access_request);
  landing_free     : assert property (@(posedge core_clk) disable iff (!port_open) ~|(response_valid & landing_valid & ~take));
  one_grant        : assert property (@(posedge core_clk) disable iff (!port_open) (take & (take - 1'b1)) == '0);
  grant_in_order   : assert property (@(posedge core_clk) disable iff (!port_open)
                                      take == (((landing_valid & above_last) != '0) ? lowest(landing_valid & above_last) : lowest(landing_valid)));

endmodule
