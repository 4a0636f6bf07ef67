// ============================================================================
// bre_engine_smoke_tb.sv
// Top-level smoke test of ports and resets
// ============================================================================

`timescale 1ps / 1ps

module bre_engine_smoke_tb;

  import bre_pkg::*;

  localparam int CORE_HALF   = 588;
  localparam int FABRIC_HALF = 1000;

  // Both clocks return to the same phase every 294 ns
  localparam longint PHASE_PERIOD = 294_000;

  // Core reset start after the address phase of a crossing read, kept off
  // both clocks' edges
  localparam int SWEEP_FIRST  = 50;
  localparam int SWEEP_STEP   = 100;
  localparam int SWEEP_POINTS = 160;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                          core_clk = 1'b0;
  logic                          core_rst_n = 1'b0;
  logic                          fabric_clk = 1'b0;
  logic                          fabric_rst_n = 1'b0;
  logic                          scan_en = 1'b0;
  logic                          test_mode = 1'b0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  logic                          net_in_valid = 1'b0;
  logic                          net_in_ready;
  logic [ADDR_BITS-1:0]          net_in_addr = '0;
  logic [OPCODE_BITS-1:0]        net_in_opcode = '0;
  logic [BARRIER_BITS-1:0]       net_in_barrier = '0;
  logic [FLIT_BITS-1:0]          net_in_data = '0;
  logic                          net_out_credit_valid;
  logic [2:0]                    net_out_credit_count;
  logic                          net_out_done_valid;
  logic [BARRIER_BITS-1:0]       net_out_done_barrier;

  logic                          lsu_req_valid = 1'b0;
  logic                          lsu_req_ready;
  logic [KIND_BITS-1:0]          lsu_req_kind = '0;
  logic [ADDR_BITS-1:0]          lsu_req_addr = '0;
  logic [MASK_BITS-1:0]          lsu_req_mask = '0;
  logic [TAG_BITS-1:0]           lsu_req_tag = '0;
  logic [FLIT_BITS-1:0]          lsu_req_wdata = '0;
  logic                          lsu_rsp_valid;
  logic [TAG_BITS-1:0]           lsu_rsp_tag;
  logic [FLIT_BITS-1:0]          lsu_rsp_rdata;
  logic                          lsu_done_valid;
  logic [BARRIER_BITS-1:0]       lsu_done_barrier;

  logic                          ahb_hsel = 1'b0;
  logic [11:0]                   ahb_haddr = '0;
  logic [1:0]                    ahb_htrans = '0;
  logic                          ahb_hwrite = 1'b0;
  logic [2:0]                    ahb_hsize = 3'd2;
  logic [31:0]                   ahb_hwdata = '0;
  logic [31:0]                   ahb_hrdata;
  logic                          ahb_hreadyout;
  logic                          ahb_hresp;

  bre_engine dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .net_in_valid         (net_in_valid),
    .net_in_ready         (net_in_ready),
    .net_in_addr          (net_in_addr),
    .net_in_opcode        (net_in_opcode),
    .net_in_barrier       (net_in_barrier),
    .net_in_data          (net_in_data),
    .net_out_credit_valid (net_out_credit_valid),
    .net_out_credit_count (net_out_credit_count),
    .net_out_done_valid   (net_out_done_valid),
    .net_out_done_barrier (net_out_done_barrier),
    .lsu_req_valid        (lsu_req_valid),
    .lsu_req_ready        (lsu_req_ready),
    .lsu_req_kind         (lsu_req_kind),
    .lsu_req_addr         (lsu_req_addr),
    .lsu_req_mask         (lsu_req_mask),
    .lsu_req_tag          (lsu_req_tag),
    .lsu_req_wdata        (lsu_req_wdata),
    .lsu_rsp_valid        (lsu_rsp_valid),
    .lsu_rsp_tag          (lsu_rsp_tag),
    .lsu_rsp_rdata        (lsu_rsp_rdata),
    .lsu_done_valid       (lsu_done_valid),
    .lsu_done_barrier     (lsu_done_barrier),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp)
  );

  // ==========================================================================
  // Clocks and edge count
  // ==========================================================================

  always #CORE_HALF core_clk = ~core_clk;
  always #FABRIC_HALF fabric_clk = ~fabric_clk;

  // Edges are counted at the rising edge and read at the falling edge, so a
  // value seen at a falling edge is sampled at edge number edges + 1.
  int edges = 0;

  always @(posedge core_clk) begin
    edges = edges + 1;
  end

  int fabric_edges = 0;

  always @(posedge fabric_clk) begin
    fabric_edges = fabric_edges + 1;
  end

  initial begin
    #400_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic [FLIT_BITS-1:0] response_data [64];
  int                   response_edge [64];
  int                   response_count [64];
  int                   network_credits = 0;
  int                   last_credit_count = 0;
  int                   lsu_done_edge [16];
  int                   net_done_edge [16];
  int                   reduce_edge = 0;
  int                   applied_edge = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (lsu_rsp_valid) begin
        response_data[lsu_rsp_tag]  = lsu_rsp_rdata;
        response_edge[lsu_rsp_tag]  = edges + 1;
        response_count[lsu_rsp_tag] = response_count[lsu_rsp_tag] + 1;
      end
      if (net_out_credit_valid) begin
        network_credits   = network_credits + int'(net_out_credit_count);
        last_credit_count = int'(net_out_credit_count);
      end
      if (lsu_done_valid) begin
        lsu_done_edge[lsu_done_barrier] = edges + 1;
      end
      if (net_out_done_valid) begin
        net_done_edge[net_out_done_barrier] = edges + 1;
      end
      if (dut.reduce_valid != '0 && reduce_edge == 0) begin
        reduce_edge = edges + 1;
      end
      if (dut.applied_valid != '0) begin
        applied_edge = edges + 1;
      end
    end
  end

  // COUNT[0] to COUNT[7] in every core cycle, and the top's reset length
  localparam int LOG_DEPTH = 512;

  longint      count_log_time [LOG_DEPTH];
  logic [31:0] count_log [LOG_DEPTH][8];
  int          count_log_size = 0;
  bit          count_logging = 1'b0;
  int          top_reset_cycles = 0;

  always @(negedge core_clk) begin
    if (count_logging && count_log_size < LOG_DEPTH) begin
      count_log_time[count_log_size] = $time;
      for (int barrier = 0; barrier < 8; barrier++) begin
        count_log[count_log_size][barrier] = 32'(signed'(dut.counts[barrier]));
      end
      count_log_size++;
      if (!dut.top_reset_n) begin
        top_reset_cycles++;
      end
    end
  end

  function automatic bit count_held(input int barrier, input logic [31:0] value, input longint first, input longint last);
    for (int entry = 0; entry < count_log_size; entry++) begin
      if (count_log_time[entry] >= first && count_log_time[entry] <= last && count_log[entry][barrier] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  task automatic lsu_request(input logic [KIND_BITS-1:0] kind, input logic [ADDR_BITS-1:0] addr,
                             input logic [MASK_BITS-1:0] mask, input logic [TAG_BITS-1:0] tag,
                             input logic [FLIT_BITS-1:0] wdata, output int accepted);
    @(negedge core_clk);
    lsu_req_valid = 1'b1;
    lsu_req_kind  = kind;
    lsu_req_addr  = addr;
    lsu_req_mask  = mask;
    lsu_req_tag   = tag;
    lsu_req_wdata = wdata;
    while (!lsu_req_ready) begin
      @(negedge core_clk);
    end
    accepted = edges + 1;
    @(negedge core_clk);
    lsu_req_valid = 1'b0;
  endtask

  task automatic net_send(input logic [ADDR_BITS-1:0] addr, input logic [OPCODE_BITS-1:0] opcode,
                          input logic [BARRIER_BITS-1:0] barrier, input logic [FLIT_BITS-1:0] data,
                          output int accepted);
    @(negedge core_clk);
    while (network_credits == 0) begin
      @(negedge core_clk);
    end
    network_credits = network_credits - 1;
    net_in_valid   = 1'b1;
    net_in_addr    = addr;
    net_in_opcode  = opcode;
    net_in_barrier = barrier;
    net_in_data    = data;
    while (!net_in_ready) begin
      @(negedge core_clk);
    end
    accepted = edges + 1;
    @(negedge core_clk);
    net_in_valid = 1'b0;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic error);
    ahb_access(1'b0, addr, '0, rdata, error);
  endtask

  // Pipelined transfers from the current time, each address phase in the
  // data phase of the one before
  logic [11:0] burst_addr  [16];
  bit          burst_write [16];
  logic [31:0] burst_wdata [16];
  logic [31:0] burst_rdata [16];
  logic        burst_error [16];
  int          burst_edge  [16];
  longint      burst_start [16];
  longint      burst_end   [16];

  task automatic ahb_burst(input int count);
    int next    = 0;
    int pending = -1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = burst_addr[0];
    ahb_hwrite = burst_write[0];
    ahb_hsize  = 3'd2;
    while (next < count || pending >= 0) begin
      if (!ahb_hreadyout) begin
        @(negedge fabric_clk);
        continue;
      end

      // Data phase ends at the coming edge
      if (pending >= 0) begin
        burst_rdata[pending] = ahb_hrdata;
        burst_error[pending] = ahb_hresp;
        burst_end[pending]   = $time;
        pending              = -1;
      end

      // Address phase taken at the same edge
      if (next < count) begin
        burst_edge[next]  = fabric_edges + 1;
        burst_start[next] = $time;
        pending           = next;
        next++;
        @(negedge fabric_clk);
        ahb_hwdata = burst_wdata[pending];
        if (next < count) begin
          ahb_haddr  = burst_addr[next];
          ahb_hwrite = burst_write[next];
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
        end
      end
    end
  endtask

  // Low for half a cycle between two edges of fabric_clk, then the master
  // starts at once. The rise is 50 ps ahead of the falling edge, where the
  // burst's own waits would race the clock. Returns the edge count at the
  // rise.
  bit pulse_closes = 1'b1;

  task automatic fabric_reset_pulse(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                    output int rise_edge);
    @(posedge fabric_clk);
    #(FABRIC_HALF / 2 - 50);
    fabric_rst_n = 1'b0;
    #1;
    pulse_closes = pulse_closes && !ahb_hreadyout;
    #(FABRIC_HALF / 2 - 1);
    fabric_rst_n   = 1'b1;
    rise_edge      = fabric_edges;
    burst_write[0] = write;
    burst_addr[0]  = addr;
    burst_wdata[0] = wdata;
    ahb_burst(1);
  endtask

  // core_rst_n low from now across exactly spans edges of core_clk. The rise
  // is kept off the edges of both clocks.
  task automatic core_reset_pulse(input int spans, output int fall_edge, output int rise_edge);
    longint fall;
    longint next_edge;
    longint rise;
    fall      = $time;
    next_edge = CORE_HALF + 2 * CORE_HALF * ((fall - CORE_HALF) / (2 * CORE_HALF) + 1);
    if (spans == 0) begin
      rise = fall + (next_edge - fall) / 2;
    end else begin
      rise = next_edge + 2 * CORE_HALF * (spans - 1) + 300;
    end
    if (rise % (2 * FABRIC_HALF) == FABRIC_HALF) begin
      rise = rise + 1;
    end
    core_rst_n        = 1'b0;
    fall_edge         = fabric_edges;
    network_credits   = 0;
    last_credit_count = 0;
    #(rise - fall);
    core_rst_n = 1'b1;
    rise_edge  = fabric_edges;
  endtask

  function automatic logic [31:0] arm_bytes(input int barrier);
    return 32'(32'h30 * (barrier + 1));
  endfunction

  // Arms of barriers 0 to 7 back to back, as soon as the port opens
  task automatic arm_counts();
    @(negedge core_clk);
    for (int barrier = 0; barrier < 8; barrier++) begin
      lsu_req_valid = 1'b1;
      lsu_req_kind  = KIND_ARM;
      lsu_req_addr  = ADDR_BITS'(barrier);
      lsu_req_mask  = 2'b00;
      lsu_req_wdata = FLIT_BITS'(arm_bytes(barrier));
      while (!lsu_req_ready) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
    end
    lsu_req_valid = 1'b0;
  endtask

  task automatic load(input logic [ADDR_BITS-1:0] addr, input logic [TAG_BITS-1:0] tag, output int accepted);
    response_count[tag] = 0;
    lsu_request(KIND_LOAD, addr, 2'b00, tag, '0, accepted);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic [FLIT_BITS-1:0] pattern(input int seed);
    logic [FLIT_BITS-1:0] value;
    for (int element = 0; element < 8; element++) begin
      value[32*element +: 32] = 32'(seed * 32'h0101_0101 + element * 32'h0011_0003);
    end
    return value;
  endfunction

  function automatic logic [FLIT_BITS-1:0] add_elements(input logic [FLIT_BITS-1:0] left, input logic [FLIT_BITS-1:0] right);
    logic [FLIT_BITS-1:0] value;
    for (int element = 0; element < 8; element++) begin
      value[32*element +: 32] = left[32*element +: 32] + right[32*element +: 32];
    end
    return value;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  int                   accepted;
  int                   first_accept;
  logic [31:0]          rdata;
  logic                 error;
  logic [FLIT_BITS-1:0] upper;
  logic [FLIT_BITS-1:0] lower;
  bit                   all_good;
  logic [FLIT_BITS-1:0] model [1 << ADDR_BITS];
  logic [FLIT_BITS-1:0] expected [64];
  bit                   outstanding [64];
  int                   mismatches;
  int                   rise_edge;
  int                   fall_edge;
  bit                   pulse_on_time;
  int                   failures;
  bit                   case_failed;
  bit                   served;
  bit                   read_good;

  initial begin

    // Power-up reset
    repeat (4) @(posedge fabric_clk);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    wait_edges(8);
    check(!$isunknown({net_in_ready, net_out_credit_valid, net_out_credit_count, net_out_done_valid,
                       net_out_done_barrier, lsu_req_ready, lsu_rsp_valid, lsu_rsp_tag, lsu_done_valid,
                       lsu_done_barrier, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_out}),
          "no control output unknown after reset");
    check(last_credit_count == INGRESS_DEPTH && network_credits == INGRESS_DEPTH, "credit count 4 after reset");

    // Register port, fabric side
    ahb_read(12'h000, rdata, error);
    check(rdata == 32'h4252_4501 && !error, "ID");
    ahb_read(12'h004, rdata, error);
    check(rdata == {8'd0, 8'd16, 8'd8, 8'(LANES)} && !error, "CONFIG");
    ahb_read(12'h020, rdata, error);
    check(error, "unmapped address gives ERROR");

    // Store and load back on three slices
    for (int slice = 0; slice < SLICES; slice += 3) begin
      lsu_request(KIND_STORE, ADDR_BITS'(8 * slice + slice), 2'b11, '0, pattern(slice + 1), accepted);
      wait_edges(4);
      load(ADDR_BITS'(8 * slice + slice), TAG_BITS'(slice), accepted);
      wait_edges(10);
      check(response_count[slice] == 1 && response_data[slice] == pattern(slice + 1), $sformatf("store and load, slice %0d", slice));
      check(response_edge[slice] - accepted == 6, $sformatf("load latency %0d cycles, slice %0d", response_edge[slice] - accepted, slice));
    end

    // Half store
    lsu_request(KIND_STORE, 12'h011, 2'b11, '0, pattern(2), accepted);
    lsu_request(KIND_STORE, 12'h011, 2'b10, '0, pattern(9), accepted);
    wait_edges(4);
    load(12'h011, 6'd20, accepted);
    wait_edges(10);
    upper = pattern(9);
    lower = pattern(2);
    check(response_data[20] == {upper[255:128], lower[127:0]}, "store of the upper half only");

    // Back-to-back loads to every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      lsu_request(KIND_STORE, ADDR_BITS'(12'h100 + slice), 2'b11, '0, pattern(40 + slice), accepted);
    end
    wait_edges(4);
    for (int slice = 0; slice < SLICES; slice++) begin
      response_count[30 + slice] = 0;
    end
    @(negedge core_clk);
    for (int slice = 0; slice < SLICES; slice++) begin
      lsu_req_valid = 1'b1;
      lsu_req_kind  = KIND_LOAD;
      lsu_req_addr  = ADDR_BITS'(12'h100 + slice);
      lsu_req_tag   = TAG_BITS'(30 + slice);
      while (!lsu_req_ready) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
    end
    lsu_req_valid = 1'b0;
    wait_edges(20);
    all_good = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      all_good = all_good && response_count[30 + slice] == 1 && response_data[30 + slice] == pattern(40 + slice);
    end
    check(all_good, "eight back-to-back loads, each answered once");

    // Reduce with arm and completion
    lsu_request(KIND_STORE, 12'h02A, 2'b11, '0, pattern(5), accepted);
    lsu_request(KIND_ARM, 12'h003, 2'b00, '0, 256'd64, accepted);
    reduce_edge = 0;
    net_send(12'h02A, OP_IADD, 4'd3, pattern(6), first_accept);
    net_send(12'h02A, OP_IADD, 4'd3, pattern(7), accepted);
    wait_edges(40);
    check(reduce_edge - first_accept == 2, $sformatf("reduce reaches its slice %0d cycles after acceptance", reduce_edge - first_accept));
    check(lsu_done_edge[3] != 0, "barrier 3 completes on lsu_done");
    check(net_done_edge[3] != 0, "barrier 3 completes on net_out_done");
    check(lsu_done_edge[3] - applied_edge == 4, $sformatf("last applied word to lsu_done %0d cycles", lsu_done_edge[3] - applied_edge));
    load(12'h02A, 6'd40, accepted);
    wait_edges(10);
    check(response_data[40] == add_elements(add_elements(pattern(5), pattern(6)), pattern(7)), "reduced flit loads back");

    // Core registers through the crossing
    ahb_read(12'h014, rdata, error);
    check(rdata == 32'd4 && !error, $sformatf("APPLIED reads %0d", rdata));
    ahb_read(12'h018, rdata, error);
    check(rdata == 32'd1 && !error, "COMPLETED reads 1");
    ahb_read(12'h04C, rdata, error);
    check(rdata == 32'd0 && !error, "COUNT[3] reads 0");
    ahb_read(12'h008, rdata, error);
    check(rdata == 32'd0 && !error, "STATUS idle");

    // Late arm and a partial arm
    net_send(12'h033, OP_IADD, 4'd5, pattern(1), accepted);
    wait_edges(20);
    ahb_read(12'h054, rdata, error);
    check(rdata == 32'hFFFF_FFE0, "COUNT[5] is -32 before its arm");
    lsu_request(KIND_ARM, 12'h005, 2'b00, '0, 256'd41, accepted);
    wait_edges(10);
    ahb_read(12'h054, rdata, error);
    check(rdata == 32'd0 && lsu_done_edge[5] != 0, "late arm of 41 bytes counts 32 and completes");
    ahb_read(12'h00C, rdata, error);
    check(rdata == 32'd4, "ERROR bit 2 for an arm that is not a multiple of 16");
    lsu_request(KIND_ARM, 12'h007, 2'b00, '0, 256'd48, accepted);
    wait_edges(6);
    ahb_read(12'h008, rdata, error);
    check(rdata == 32'h0000_0080, "STATUS shows barrier 7 armed");
    ahb_read(12'h05C, rdata, error);
    check(rdata == 32'd48, "COUNT[7] reads 48");

    // Unused opcode and its clear
    net_send(12'h047, 3'd6, 4'd6, pattern(3), accepted);
    wait_edges(20);
    ahb_read(12'h00C, rdata, error);
    check(rdata == 32'd5, "ERROR bit 0 for an unused opcode");
    ahb_read(12'h010, rdata, error);
    check(rdata == 32'h047, "ERROR_ADDR holds the flit address");
    ahb_access(1'b1, 12'h00C, 32'd5, rdata, error);
    ahb_read(12'h00C, rdata, error);
    check(rdata == 32'd0 && !error, "ERROR clears on write of ones");
    lsu_request(2'd3, 12'h000, 2'b00, '0, '0, accepted);
    wait_edges(6);
    ahb_read(12'h00C, rdata, error);
    check(rdata == 32'd2, "ERROR bit 1 for an unused request kind");

    // Random loads and stores beside a reduce stream
    for (int index = 0; index < 64; index++) begin
      model[ADDR_BITS'(12'h200 + index)] = pattern(100 + index);
      lsu_request(KIND_STORE, ADDR_BITS'(12'h200 + index), 2'b11, '0, pattern(100 + index), accepted);
      model[ADDR_BITS'(12'h300 + index)] = pattern(200 + index);
      lsu_request(KIND_STORE, ADDR_BITS'(12'h300 + index), 2'b11, '0, pattern(200 + index), accepted);
    end
    wait_edges(10);
    mismatches = 0;
    fork
      begin
        fork
          begin
            for (int request = 0; request < 300; request++) begin
              logic [ADDR_BITS-1:0]  addr;
              logic [TAG_BITS-1:0]   tag;
              logic [FLIT_BITS-1:0]  data;
              addr = ADDR_BITS'(12'h200 + $urandom % 64);
              tag  = TAG_BITS'(request % 64);
              data = pattern(1000 + request);
              wait_edges($urandom % 3);
              if ($urandom % 5 < 2) begin
                model[addr] = data;
                lsu_request(KIND_STORE, addr, 2'b11, '0, data, accepted);
              end else begin
                while (outstanding[tag]) begin
                  @(negedge core_clk);
                end
                outstanding[tag]    = 1'b1;
                expected[tag]       = model[addr];
                response_count[tag] = 0;
                lsu_request(KIND_LOAD, addr, 2'b00, tag, '0, accepted);
              end
            end
          end
          begin
            for (int flit = 0; flit < 200; flit++) begin
              logic [ADDR_BITS-1:0] addr;
              addr = ADDR_BITS'(12'h300 + $urandom % 64);
              model[addr] = add_elements(model[addr], pattern(flit));
              net_send(addr, OP_IADD, 4'd10, pattern(flit), accepted);
              wait_edges($urandom % 2);
            end
          end
        join
      end
      begin
        forever begin
          @(negedge core_clk);
          if (lsu_rsp_valid) begin
            if (!outstanding[lsu_rsp_tag] || lsu_rsp_rdata != expected[lsu_rsp_tag]) begin
              mismatches++;
            end
            outstanding[lsu_rsp_tag] = 1'b0;
          end
        end
      end
    join_any
    wait_edges(40);
    disable fork;
    lsu_request(KIND_ARM, 12'h00A, 2'b00, '0, 256'(200 * 32), accepted);
    wait_edges(20);
    all_good = 1'b1;
    for (int tag = 0; tag < 64; tag++) begin
      all_good = all_good && !outstanding[tag];
    end
    check(mismatches == 0 && all_good, $sformatf("random loads and stores, %0d mismatches", mismatches));
    check(lsu_done_edge[10] != 0, "barrier 10 completes after 200 random reduces");
    mismatches = 0;
    for (int index = 0; index < 64; index++) begin
      load(ADDR_BITS'(12'h300 + index), TAG_BITS'(index), accepted);
      wait_edges(8);
      if (response_data[index] != model[ADDR_BITS'(12'h300 + index)]) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("reduce stream results, %0d mismatches", mismatches));

    // Core reset in mid-traffic
    fork
      begin
        for (int tag = 50; tag < 58; tag++) begin
          load(ADDR_BITS'(tag), TAG_BITS'(tag), accepted);
        end
      end
      begin
        wait_edges(3);
        #300;
        core_rst_n = 1'b0;
        #1;
        check(!net_in_ready && !lsu_req_ready, "readies fall with core_rst_n");
      end
    join_any
    wait_edges(2);
    lsu_req_valid = 1'b0;
    disable fork;
    wait_edges(3);
    ahb_read(12'h014, rdata, error);
    check(error, "core register gives ERROR during core reset");
    ahb_read(12'h000, rdata, error);
    check(rdata == 32'h4252_4501 && !error, "ID during core reset");
    network_credits   = 0;
    last_credit_count = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    while (!lsu_req_ready) begin
      @(negedge core_clk);
    end
    lsu_request(KIND_STORE, 12'h0F3, 2'b11, '0, pattern(77), accepted);
    load(12'h0F3, 6'd60, accepted);
    wait_edges(10);
    check(response_data[60] == pattern(77) && response_count[60] == 1, "store and load in the first cycles after core reset");
    check(network_credits == INGRESS_DEPTH, "credit count 4 after core reset");
    ahb_read(12'h014, rdata, error);
    check(rdata == 32'd0 && !error, "APPLIED cleared by core reset");

    // Short core reset during a crossing
    net_send(12'h065, OP_IADD, 4'd9, pattern(4), accepted);
    wait_edges(20);
    fork
      ahb_read(12'h014, rdata, error);
      begin
        repeat (3) @(posedge fabric_clk);
        #300;
        core_rst_n = 1'b0;
        wait_edges(3);
        core_rst_n = 1'b1;
      end
    join
    // The core may take the access in the cycles before its own reset acts,
    // and then answers with the count from before the reset.
    check(!error && (rdata == 32'd0 || rdata == 32'd2), "crossing waits out a short core reset and completes");

    // Fabric reset alone, abandoning a crossing
    fork
      ahb_read(12'h018, rdata, error);
      begin
        repeat (2) @(posedge fabric_clk);
        #500;
        fabric_rst_n = 1'b0;
      end
    join_any
    disable fork;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    repeat (3) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;

    // The slave leaves reset two rising edges after fabric_rst_n rises
    repeat (2) @(posedge fabric_clk);
    ahb_read(12'h000, rdata, error);
    check(rdata == 32'h4252_4501 && !error, "ID in the first access after fabric reset");
    net_send(12'h066, OP_IADD, 4'd9, pattern(4), accepted);
    wait_edges(20);
    ahb_read(12'h014, rdata, error);
    check(rdata == 32'd2 && !error, "core register after fabric reset");

    // Fabric reset pulse between two edges
    fabric_reset_pulse(1'b0, 12'h000, '0, rise_edge);
    check(burst_rdata[0] == 32'h4252_4501 && !burst_error[0], "ID read as a fabric reset pulse ends");
    pulse_on_time = burst_edge[0] - rise_edge == 4;
    lsu_request(KIND_ARM, 12'h00C, 2'b00, '0, 256'h1A0, accepted);
    wait_edges(6);
    fabric_reset_pulse(1'b0, 12'h070, '0, rise_edge);
    check(burst_rdata[0] == 32'h1A0 && !burst_error[0], "COUNT[12] read as a fabric reset pulse ends");
    pulse_on_time = pulse_on_time && burst_edge[0] - rise_edge == 4;
    lsu_request(2'd3, 12'h000, 2'b00, '0, '0, accepted);
    wait_edges(6);
    ahb_read(12'h00C, rdata, error);
    check(rdata == 32'd2 && !error, "ERROR bit 1 set before the pulse");
    fabric_reset_pulse(1'b1, 12'h00C, 32'd2, rise_edge);
    pulse_on_time = pulse_on_time && burst_edge[0] - rise_edge == 4;
    ahb_read(12'h00C, rdata, error);
    check(!burst_error[0] && rdata == 32'd0 && !error, "ERROR write as a fabric reset pulse ends is performed");
    check(pulse_closes, "ahb_hreadyout falls with fabric_rst_n");
    check(pulse_on_time, "first address phase at the fourth edge after a fabric reset pulse");

    // Short core reset behind a crossing read, with the reads after it
    // queued at once. Each read must return its own register as it stood
    // during the access, or ERROR if taken while the core reset is seen.
    for (int barrier = 0; barrier < 8; barrier++) begin
      burst_write[barrier] = 1'b0;
      burst_addr[barrier]  = 12'(12'h040 + 4 * barrier);
    end
    arm_counts();
    for (int spans = 0; spans < 3; spans++) begin
      failures = 0;
      for (int point = 0; point < SWEEP_POINTS; point++) begin
        #(PHASE_PERIOD - $time % PHASE_PERIOD + FABRIC_HALF / 2);
        count_log_size   = 0;
        top_reset_cycles = 0;
        count_logging    = 1'b1;
        fork
          ahb_burst(8);
          begin
            @(posedge fabric_clk);
            #(SWEEP_FIRST + SWEEP_STEP * point);
            core_reset_pulse(spans, fall_edge, rise_edge);
            arm_counts();
          end
        join
        wait_edges(4);
        count_logging = 1'b0;

        case_failed = top_reset_cycles != spans + 2;
        if (case_failed) begin
          $display("      reset at %0d ps held the top for %0d cycles", SWEEP_FIRST + SWEEP_STEP * point, top_reset_cycles);
        end
        for (int read = 0; read < 8; read++) begin
          served = !burst_error[read] && count_held(read, burst_rdata[read], burst_start[read] - 2 * CORE_HALF,
                                                    burst_end[read] + 2 * FABRIC_HALF);
          if (burst_edge[read] > fall_edge && burst_edge[read] <= rise_edge + 2) begin
            read_good = burst_error[read];
          end else if (burst_edge[read] == rise_edge + 3) begin
            read_good = burst_error[read] || served;
          end else begin
            read_good = served;
          end
          if (!read_good) begin
            if (!case_failed && failures < 4) begin
              $display("      reset at %0d ps, COUNT[%0d] %s 0x%08x", SWEEP_FIRST + SWEEP_STEP * point, read,
                       burst_error[read] ? "ERROR" : "reads", burst_rdata[read]);
            end
            case_failed = 1'b1;
          end
        end
        failures += int'(case_failed);
      end
      check(failures == 0, $sformatf("core reset of %0d cycles in a crossing read, %0d of %0d start times fail",
                                     spans + 2, failures, SWEEP_POINTS));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
