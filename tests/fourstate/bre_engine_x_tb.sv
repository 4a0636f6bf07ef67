// ============================================================================
// bre_engine_x_tb.sv
// Four-state reset and traffic check of control outputs
// ============================================================================

`timescale 1ps / 1ps

module bre_engine_x_tb;

  import bre_pkg::*;

  localparam int CORE_HALF   = 588;
  localparam int FABRIC_HALF = 1000;
  localparam int WATCHED     = 13;
  localparam int WAIT_LIMIT  = 200;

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
  wire  [ENGINE_SCAN_CHAINS-1:0] scan_out;

  logic                          net_in_valid = 1'b0;
  wire                           net_in_ready;
  logic [ADDR_BITS-1:0]          net_in_addr = '0;
  logic [OPCODE_BITS-1:0]        net_in_opcode = '0;
  logic [BARRIER_BITS-1:0]       net_in_barrier = '0;
  logic [FLIT_BITS-1:0]          net_in_data = '0;
  wire                           net_out_credit_valid;
  wire  [2:0]                    net_out_credit_count;
  wire                           net_out_done_valid;
  wire  [BARRIER_BITS-1:0]       net_out_done_barrier;

  logic                          lsu_req_valid = 1'b0;
  wire                           lsu_req_ready;
  logic [KIND_BITS-1:0]          lsu_req_kind = '0;
  logic [ADDR_BITS-1:0]          lsu_req_addr = '0;
  logic [MASK_BITS-1:0]          lsu_req_mask = '0;
  logic [TAG_BITS-1:0]           lsu_req_tag = '0;
  logic [FLIT_BITS-1:0]          lsu_req_wdata = '0;
  wire                           lsu_rsp_valid;
  wire  [TAG_BITS-1:0]           lsu_rsp_tag;
  wire  [FLIT_BITS-1:0]          lsu_rsp_rdata;
  wire                           lsu_done_valid;
  wire  [BARRIER_BITS-1:0]       lsu_done_barrier;

  logic                          ahb_hsel = 1'b0;
  logic [11:0]                   ahb_haddr = '0;
  logic [1:0]                    ahb_htrans = 2'b00;
  logic                          ahb_hwrite = 1'b0;
  logic [2:0]                    ahb_hsize = 3'd2;
  logic [31:0]                   ahb_hwdata = '0;
  wire                           ahb_hready;
  wire  [31:0]                   ahb_hrdata;
  wire                           ahb_hreadyout;
  wire                           ahb_hresp;

  // Single slave on the bus, so HREADY follows HREADYOUT. An unknown
  // HREADYOUT is held high here to keep every input known, and is caught by
  // the monitor instead.
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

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
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #CORE_HALF core_clk = ~core_clk;
  always #FABRIC_HALF fabric_clk = ~fabric_clk;

  initial begin
    #2_000_000;
    $display("FAIL  watchdog expired");
    $display("0 passed, 1 failed");
    $finish;
  end

  // ==========================================================================
  // Results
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
  // Control output monitor
  // ==========================================================================

  bit    watching = 1'b0;
  int    samples = 0;
  int    unknown_count [WATCHED];
  string watched_name [WATCHED];

  initial begin
    watched_name[0]  = "net_in_ready";
    watched_name[1]  = "net_out_credit_valid";
    watched_name[2]  = "net_out_credit_count";
    watched_name[3]  = "net_out_done_valid";
    watched_name[4]  = "net_out_done_barrier";
    watched_name[5]  = "lsu_req_ready";
    watched_name[6]  = "lsu_rsp_valid";
    watched_name[7]  = "lsu_rsp_tag";
    watched_name[8]  = "lsu_done_valid";
    watched_name[9]  = "lsu_done_barrier";
    watched_name[10] = "ahb_hreadyout";
    watched_name[11] = "ahb_hresp";
    watched_name[12] = "scan_out";
    for (int index = 0; index < WATCHED; index++) begin
      unknown_count[index] = 0;
    end
  end

  task automatic record(input int index, input bit is_unknown);
    if (is_unknown) begin
      if (unknown_count[index] == 0) begin
        $display("      %s unknown at %0t ps", watched_name[index], $time);
      end
      unknown_count[index]++;
    end
  endtask

  // Core-domain outputs
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      record(0,  $isunknown(net_in_ready));
      record(1,  $isunknown(net_out_credit_valid));
      record(2,  $isunknown(net_out_credit_count));
      record(3,  $isunknown(net_out_done_valid));
      record(4,  $isunknown(net_out_done_barrier));
      record(5,  $isunknown(lsu_req_ready));
      record(6,  $isunknown(lsu_rsp_valid));
      record(7,  $isunknown(lsu_rsp_tag));
      record(8,  $isunknown(lsu_done_valid));
      record(9,  $isunknown(lsu_done_barrier));
      record(12, $isunknown(scan_out));
    end
  end

  // Fabric-domain outputs
  always @(negedge fabric_clk) begin
    if (watching) begin
      record(10, $isunknown(ahb_hreadyout));
      record(11, $isunknown(ahb_hresp));
    end
  end

  // ==========================================================================
  // Data monitors
  // ==========================================================================

  int                   response_count = 0;
  int                   response_unknown = 0;
  logic [TAG_BITS-1:0]  response_tag;
  logic [FLIT_BITS-1:0] response_data;
  int                   lsu_done_count [BARRIERS];
  int                   net_done_count [BARRIERS];

  initial begin
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      lsu_done_count[barrier] = 0;
      net_done_count[barrier] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (watching) begin
      if (lsu_rsp_valid === 1'b1) begin
        response_count++;
        response_tag  = lsu_rsp_tag;
        response_data = lsu_rsp_rdata;
        if ($isunknown(lsu_rsp_rdata)) begin
          response_unknown++;
          $display("      lsu_rsp_rdata unknown with lsu_rsp_valid at %0t ps", $time);
        end
      end
      if (lsu_done_valid === 1'b1 && !$isunknown(lsu_done_barrier)) begin
        lsu_done_count[lsu_done_barrier]++;
      end
      if (net_out_done_valid === 1'b1 && !$isunknown(net_out_done_barrier)) begin
        net_done_count[net_out_done_barrier]++;
      end
    end
  end

  // AHB read data phase
  logic read_data_phase = 1'b0;
  int   read_beats = 0;
  int   read_unknown = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      read_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      read_data_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  always @(negedge fabric_clk) begin
    if (watching && read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      read_beats++;
      if ($isunknown(ahb_hrdata)) begin
        read_unknown++;
        $display("      ahb_hrdata unknown in a read data phase at %0t ps", $time);
      end
    end
  end

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  task automatic lsu_request(input logic [KIND_BITS-1:0] kind, input logic [ADDR_BITS-1:0] addr,
                             input logic [MASK_BITS-1:0] mask, input logic [TAG_BITS-1:0] tag,
                             input logic [FLIT_BITS-1:0] wdata, output bit taken);
    int cycles = 0;
    @(negedge core_clk);
    lsu_req_valid = 1'b1;
    lsu_req_kind  = kind;
    lsu_req_addr  = addr;
    lsu_req_mask  = mask;
    lsu_req_tag   = tag;
    lsu_req_wdata = wdata;
    while (lsu_req_ready !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    taken = (lsu_req_ready === 1'b1);
    @(negedge core_clk);
    lsu_req_valid = 1'b0;
  endtask

  task automatic net_send(input logic [ADDR_BITS-1:0] addr, input logic [OPCODE_BITS-1:0] opcode,
                          input logic [BARRIER_BITS-1:0] barrier, input logic [FLIT_BITS-1:0] data,
                          output bit taken);
    int cycles = 0;
    @(negedge core_clk);
    net_in_valid   = 1'b1;
    net_in_addr    = addr;
    net_in_opcode  = opcode;
    net_in_barrier = barrier;
    net_in_data    = data;
    while (net_in_ready !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    taken = (net_in_ready === 1'b1);
    @(negedge core_clk);
    net_in_valid = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic error,
                          output bit finished);
    int cycles = 0;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    while (ahb_hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge fabric_clk);
      cycles++;
    end
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge fabric_clk);
      cycles++;
    end
    finished = (ahb_hreadyout === 1'b1);
    rdata    = ahb_hrdata;
    error    = ahb_hresp;
  endtask

  task automatic wait_response(input int previous, output bit arrived);
    int cycles = 0;
    while (response_count == previous && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    arrived = (response_count != previous);
  endtask

  function automatic logic [FLIT_BITS-1:0] pattern(input int seed);
    logic [FLIT_BITS-1:0] value;
    for (int element = 0; element < 8; element++) begin
      value[32*element +: 32] = 32'(seed * 32'h0101_0101 + element * 32'h0011_0003);
    end
    return value;
  endfunction

  function automatic logic [FLIT_BITS-1:0] add_elements(input logic [FLIT_BITS-1:0] left,
                                                        input logic [FLIT_BITS-1:0] right);
    logic [FLIT_BITS-1:0] value;
    for (int element = 0; element < 8; element++) begin
      value[32*element +: 32] = left[32*element +: 32] + right[32*element +: 32];
    end
    return value;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam logic [ADDR_BITS-1:0]    FLIT    = 12'h02D;
  localparam logic [BARRIER_BITS-1:0] BARRIER = 4'd6;

  bit                   taken;
  bit                   arrived;
  bit                   finished;
  int                   previous;
  int                   cycles;
  logic [31:0]          rdata;
  logic                 error;
  logic [FLIT_BITS-1:0] expected;
  bit                   all_known;

  initial begin

    // Both resets asserted from power-up with the clocks running
    repeat (12) @(posedge core_clk);
    @(negedge core_clk);
    watching = 1'b1;
    @(negedge fabric_clk);
    #1;
    all_known = !$isunknown({net_in_ready, net_out_credit_valid, net_out_credit_count, net_out_done_valid,
                             net_out_done_barrier, lsu_req_ready, lsu_rsp_valid, lsu_rsp_tag, lsu_done_valid,
                             lsu_done_barrier, ahb_hreadyout, ahb_hresp, scan_out});
    check(all_known, "control outputs known before the resets are released");

    // Release apart from each other and off the clock edges
    #(CORE_HALF / 3);
    core_rst_n = 1'b1;
    #(FABRIC_HALF / 2 + 77);
    fabric_rst_n = 1'b1;

    // Ports open after the synchronizers
    cycles = 0;
    while ((net_in_ready !== 1'b1 || lsu_req_ready !== 1'b1) && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    check(net_in_ready === 1'b1 && lsu_req_ready === 1'b1, $sformatf("ports ready %0d cycles after release", cycles));
    repeat (64) @(negedge core_clk);

    // Store, then load it back
    lsu_request(KIND_STORE, FLIT, 2'b11, '0, pattern(3), taken);
    check(taken, "store taken");
    repeat (4) @(negedge core_clk);
    previous = response_count;
    lsu_request(KIND_LOAD, FLIT, 2'b00, 6'd17, '0, taken);
    wait_response(previous, arrived);
    check(taken && arrived && response_tag === 6'd17 && response_data === pattern(3), "load returns the stored flit");

    // Arm, two reduces and the completion
    lsu_request(KIND_ARM, 12'(BARRIER), 2'b00, '0, 256'd64, taken);
    check(taken, "arm taken");
    net_send(FLIT, OP_IADD, BARRIER, pattern(8), taken);
    check(taken, "first reduce taken");
    net_send(FLIT, OP_IADD, BARRIER, pattern(11), taken);
    check(taken, "second reduce taken");
    cycles = 0;
    while ((lsu_done_count[BARRIER] == 0 || net_done_count[BARRIER] == 0) && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    check(lsu_done_count[BARRIER] == 1 && net_done_count[BARRIER] == 1, "barrier completes once on lsu_done and net_out_done");
    previous = response_count;
    lsu_request(KIND_LOAD, FLIT, 2'b00, 6'd42, '0, taken);
    wait_response(previous, arrived);
    expected = add_elements(add_elements(pattern(3), pattern(8)), pattern(11));
    check(taken && arrived && response_tag === 6'd42 && response_data === expected, "load returns the reduced flit");

    // Register reads through the fabric side and the crossing
    ahb_read(12'h000, rdata, error, finished);
    check(finished && error === 1'b0 && rdata === 32'h4252_4501, $sformatf("ID reads %h", rdata));
    ahb_read(12'h008, rdata, error, finished);
    check(finished && error === 1'b0 && rdata === 32'h0000_0000, $sformatf("STATUS reads %h", rdata));

    // Core reset alone, asserted between edges
    repeat (8) @(negedge core_clk);
    @(posedge core_clk);
    #(CORE_HALF / 2);
    core_rst_n = 1'b0;
    #1;
    check(net_in_ready === 1'b0 && lsu_req_ready === 1'b0, "readies low from the assertion of the core reset");
    repeat (8) @(negedge core_clk);
    #(CORE_HALF / 3);
    core_rst_n = 1'b1;
    cycles = 0;
    while ((net_in_ready !== 1'b1 || lsu_req_ready !== 1'b1) && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    check(net_in_ready === 1'b1 && lsu_req_ready === 1'b1, "ports ready again after the core reset");

    // Idle tail
    repeat (32) @(negedge core_clk);
    watching = 1'b0;

    // Totals
    for (int index = 0; index < WATCHED; index++) begin
      check(unknown_count[index] == 0,
            $sformatf("%s known in every sample (%0d unknown)", watched_name[index], unknown_count[index]));
    end
    check(response_count == 2 && response_unknown == 0,
          $sformatf("lsu_rsp_rdata known in %0d of %0d responses", response_count - response_unknown, response_count));
    check(read_beats == 2 && read_unknown == 0,
          $sformatf("ahb_hrdata known in %0d of %0d read data phases", read_beats - read_unknown, read_beats));
    $display("%0d core cycles watched", samples);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
