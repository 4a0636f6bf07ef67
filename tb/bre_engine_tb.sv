// ============================================================================
// bre_engine_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

module bre_engine_tb;

  import bre_pkg::*;
  import bre_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Store and reduce to one word, both uncontended, with d the LSU acceptance
  // edge less the net_in acceptance edge and h the half of the flit. The reduce
  // applies to the stored value for d <= STORE_LEADS_LIMIT + h, the stored value
  // is final for d >= STORE_FINAL_DISTANCE + h, and the order is free between.
  // Under contention only a store that a later load has passed is ordered.
  localparam int STORE_LEADS_LIMIT    = 2;
  localparam int STORE_FINAL_DISTANCE = 7;

  // Revision under test. The ECO revision holds a store that meets a reduce
  // to its word between the reduce's read and write, so the stored value is
  // final from d = STORE_LEADS_LIMIT + 1 + h on.
  localparam bit ECO_REVISION = 1'b0;

  // Fabric edges after a reset input rises at which the first access is sampled
  localparam int AHB_CORE_RELEASE_CYCLES   = 4;
  localparam int AHB_FABRIC_RELEASE_CYCLES = 3;

  // Fabric edges after fabric_rst_n rises for which the slave may hold the bus
  // with no transfer in its data phase
  localparam int AHB_WAKE_EDGES = 3;

  // Bounds in core cycles
  localparam int LOAD_LIMIT_UNDER_STREAM = 12;
  localparam int READY_AFTER_RESET_LIMIT = 8;
  localparam int READY_FIRST_EDGE        = 6;
  localparam real RISE_CLEAR_FRACTION    = 0.1;
  localparam int CREDIT_AFTER_RESET_LIMIT = 10;
  localparam int AHB_WAIT_LIMIT          = 400;

  // Latest edge, counted from the first, at which each load of a burst to
  // one idle slice is accepted. The slice grants a load in every cycle while
  // its response buffer has room, and the skid register and the access
  // credits then give these edges.
  localparam int BURST_LOADS = 8;
  localparam int BURST_ACCEPT_LIMIT [BURST_LOADS] = '{0, 1, 2, 3, 5, 6, 8, 11};

  // Uncontended latencies and contention limits at the ports, in core cycles
  localparam int LOAD_LATENCY      = 6;
  localparam int DONE_AFTER_FLIT   = 14;
  localparam int WRITE_WAIT_LIMIT  = 5;
  localparam int MERGE_WAIT_LIMIT  = 7;
  localparam int SAME_WORD_LIMIT   = 4;

  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real FABRIC_PHASE_NS  = 0.37;

  localparam int ERROR_PRINT_LIMIT = 30;
  localparam int HISTORY           = 32;
  localparam int WORDS             = 8192;
  localparam int TAGS              = 1 << TAG_BITS;
  localparam int SLOTS             = 1024;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_ERROR      = 12'h00C;
  localparam logic [11:0] REG_ERROR_ADDR = 12'h010;
  localparam logic [11:0] REG_APPLIED    = 12'h014;
  localparam logic [11:0] REG_COMPLETED  = 12'h018;
  localparam logic [11:0] REG_COUNT      = 12'h040;

  localparam logic [31:0] ID_VALUE     = 32'h4252_4501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(BARRIERS), 8'(SLICES), 8'(LANES)};

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_ABANDONED = 2;

  localparam int TAG_FREE   = 0;
  localparam int TAG_QUEUED = 1;
  localparam int TAG_OUT    = 2;
  localparam int TAG_DONE   = 3;

  localparam int SLICE_GROUP = SLICES / LANES;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns = 1.176;
  logic core_clk       = 1'b0;
  logic fabric_clk     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.176;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The phase offset keeps fabric edges off the core grid
  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Engine under test
  // ==========================================================================

  logic                          core_rst_n     = 1'b1;
  logic                          fabric_rst_n   = 1'b1;
  logic                          scan_en        = 1'b0;
  logic                          test_mode      = 1'b0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_in        = '0;
  logic [ENGINE_SCAN_CHAINS-1:0] scan_out;

  logic                          net_in_valid   = 1'b0;
  logic                          net_in_ready;
  logic [ADDR_BITS-1:0]          net_in_addr    = '0;
  logic [OPCODE_BITS-1:0]        net_in_opcode  = '0;
  logic [BARRIER_BITS-1:0]       net_in_barrier = '0;
  logic [FLIT_BITS-1:0]          net_in_data    = '0;

  logic                          net_out_credit_valid;
  logic [2:0]                    net_out_credit_count;
  logic                          net_out_done_valid;
  logic [BARRIER_BITS-1:0]       net_out_done_barrier;

  logic                          lsu_req_valid  = 1'b0;
  logic                          lsu_req_ready;
  logic [KIND_BITS-1:0]          lsu_req_kind   = '0;
  logic [ADDR_BITS-1:0]          lsu_req_addr   = '0;
  logic [MASK_BITS-1:0]          lsu_req_mask   = '0;
  logic [TAG_BITS-1:0]           lsu_req_tag    = '0;
  logic [FLIT_BITS-1:0]          lsu_req_wdata  = '0;
  logic                          lsu_rsp_valid;
  logic [TAG_BITS-1:0]           lsu_rsp_tag;
  logic [FLIT_BITS-1:0]          lsu_rsp_rdata;
  logic                          lsu_done_valid;
  logic [BARRIER_BITS-1:0]       lsu_done_barrier;

  logic                          ahb_hsel       = 1'b0;
  logic [11:0]                   ahb_haddr      = '0;
  logic [1:0]                    ahb_htrans     = HTRANS_IDLE;
  logic                          ahb_hwrite     = 1'b0;
  logic [2:0]                    ahb_hsize      = 3'd2;
  logic [31:0]                   ahb_hwdata     = '0;
  logic                          ahb_hready;
  logic [31:0]                   ahb_hrdata;
  logic                          ahb_hreadyout;
  logic                          ahb_hresp;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
  // Error reporting
  // ==========================================================================

  longint cycle           = 0;
  longint watchdog_cycles = 60000;
  int     error_count     = 0;
  int     note_count      = 0;
  bit     checking        = 1'b0;
  string  test_name       = "workload";

  // Arguments and results of the shared routines
  bit           service_busy       = 1'b0;
  int           service_command    = 0;
  string        service_label      = "";
  int           service_limit      = 0;
  int           service_barrier    = 0;
  logic [11:0]  service_addr       = '0;
  longint       service_not_before = 0;
  logic [255:0] service_data       = '0;
  int           service_latency    = 0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void report_note(input string message);
    note_count++;
    if (note_count <= ERROR_PRINT_LIMIT) begin
      $display("note at cycle %0d: %s", cycle, message);
    end
  endfunction


  // ==========================================================================
  // Address helpers
  // ==========================================================================

  function automatic logic [11:0] flit_address(input int slice, input int group);
    return {9'(group), 3'(slice)};
  endfunction

  function automatic int word_of(input logic [11:0] addr, input int half);
    return int'(addr) * 2 + half;
  endfunction

  // ==========================================================================
  // Memory model
  // ==========================================================================

  // Each word keeps the values it may hold, oldest first. Loads may return any
  // value from the settled one to the latest, so an unfinished reduce is free.
  logic [WORD_BITS-1:0] history_value [WORDS][HISTORY];
  bit                   history_known [WORDS][HISTORY];
  bit                   history_store [WORDS][HISTORY];
  int                   latest            [WORDS];
  int                   settled           [WORDS];
  int                   reduces_in_flight [WORDS];
  int                   reduce_offers     [WORDS];
  int                   store_offers      [WORDS];
  bit                   touched           [WORDS];
  int                   touched_list [$];

  // LSU accesses take effect in acceptance order, so a load answered by a
  // slice shows that every earlier store to that slice has been written
  int                   store_number         [WORDS];
  int                   slice_stores         [SLICES];
  int                   slice_stores_settled [SLICES];

  int loads_checked   = 0;
  int loads_unchecked = 0;

  task automatic model_init();
    for (int word = 0; word < WORDS; word++) begin
      latest[word]               = 0;
      settled[word]              = 0;
      history_known[word][0]     = 1'b0;
      history_store[word][0]     = 1'b1;
      history_value[word][0]     = '0;
      reduces_in_flight[word]    = 0;
      reduce_offers[word]        = 0;
      store_offers[word]         = 0;
      touched[word]              = 1'b0;
      store_number[word]         = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_stores[slice]         = 0;
      slice_stores_settled[slice] = 0;
    end
  endtask

  function automatic bit store_settled(input int word);
    return slice_stores_settled[word % (2 * SLICES) / 2] >= store_number[word];
  endfunction

  function automatic void model_append(input int word, input logic [WORD_BITS-1:0] value, input bit known, input bit is_store);
    int slot;
    latest[word]++;
    slot                       = latest[word] % HISTORY;
    history_value[word][slot]  = value;
    history_known[word][slot]  = known;
    history_store[word][slot]  = is_store;
    if (!touched[word]) begin
      touched[word] = 1'b1;
      touched_list.push_back(word);
    end
  endfunction

  function automatic logic [WORD_BITS-1:0] model_value(input int word);
    return history_value[word][latest[word] % HISTORY];
  endfunction

  function automatic bit model_known(input int word);
    return history_known[word][latest[word] % HISTORY];
  endfunction

  // ==========================================================================
  // Barrier model
  // ==========================================================================

  bit     episode_open       [BARRIERS];
  bit     episode_armed      [BARRIERS];
  longint episode_arm_bytes  [BARRIERS];
  longint episode_words      [BARRIERS];
  bit     episode_lsu_posted [BARRIERS];
  bit     episode_net_posted [BARRIERS];
  int     episode_word_list  [BARRIERS][$];
  int     episode_index_list [BARRIERS][$];

  // Since the last core reset
  longint count_model      [BARRIERS];
  longint arms_accepted    [BARRIERS];
  longint arms_settled     [BARRIERS];
  longint words_accepted   [BARRIERS];
  longint words_settled    [BARRIERS];
  bit     armed_model      [BARRIERS];
  longint applied_model    = 0;
  longint completed_model  = 0;
  logic [2:0]  error_model         = '0;
  logic [11:0] error_address_model = '0;

  // Whole run
  longint lsu_done_cycle   [BARRIERS];
  longint net_done_cycle   [BARRIERS];
  int     lsu_done_total   [BARRIERS];
  int     net_done_total   [BARRIERS];
  int     completions_total = 0;
  logic [15:0] armed_window_mask = '0;
  logic [11:0] done_loads [BARRIERS][$];

  // Random traffic plans, one per barrier
  logic [11:0] footprint [$];
  bit          plan_active       [BARRIERS];
  int          plan_flits        [BARRIERS];
  int          plan_pushed       [BARRIERS];
  int          plan_arm_after    [BARRIERS];
  bit          plan_arm_pushed   [BARRIERS];
  logic [11:0] plan_addresses    [BARRIERS][$];

  function automatic void episode_clear(input int barrier);
    episode_open[barrier]       = 1'b0;
    episode_armed[barrier]      = 1'b0;
    episode_arm_bytes[barrier]  = 0;
    episode_words[barrier]      = 0;
    episode_lsu_posted[barrier] = 1'b0;
    episode_net_posted[barrier] = 1'b0;
    episode_word_list[barrier].delete();
    episode_index_list[barrier].delete();
  endfunction

  function automatic void episode_start(input int barrier);
    if (!episode_open[barrier]) begin
      episode_clear(barrier);
      episode_open[barrier] = 1'b1;
    end
  endfunction

  function automatic bit episode_balanced(input int barrier);
    return episode_open[barrier] && episode_armed[barrier] && episode_arm_bytes[barrier] == 16 * episode_words[barrier];
  endfunction

  function automatic void barrier_word_accepted(input int barrier, input int word, input int index);
    episode_start(barrier);
    episode_words[barrier]++;
    episode_word_list[barrier].push_back(word);
    episode_index_list[barrier].push_back(index);
    count_model[barrier]    -= 16;
    words_accepted[barrier] += 1;
    applied_model++;
  endfunction

  function automatic void arm_accepted(input int barrier, input logic [31:0] bytes);
    longint rounded;
    rounded = longint'(bytes[19:4]) * 16;
    if (bytes[3:0] != 0) begin
      error_model[2] = 1'b1;
    end
    episode_start(barrier);
    episode_armed[barrier]      = 1'b1;
    episode_arm_bytes[barrier] += rounded;
    count_model[barrier]       += rounded;
    arms_accepted[barrier]     += rounded;
    armed_model[barrier]        = 1'b1;
  endfunction

  function automatic void episode_close_if_done(input int barrier);
    if (episode_lsu_posted[barrier] && episode_net_posted[barrier]) begin
      episode_clear(barrier);
      plan_active[barrier] = 1'b0;
    end
  endfunction

  function automatic void lsu_done_seen(input int barrier);
    int word;
    if (!episode_open[barrier] || episode_lsu_posted[barrier]) begin
      report_error($sformatf("lsu_done for barrier %0d with no completion due", barrier));
      return;
    end
    if (!episode_balanced(barrier)) begin
      report_error($sformatf("lsu_done for barrier %0d before its count can reach zero (armed %0d, %0d bytes armed, %0d words accepted)",
                             barrier, episode_armed[barrier], episode_arm_bytes[barrier], episode_words[barrier]));
      return;
    end
    for (int item = 0; item < episode_word_list[barrier].size(); item++) begin
      word = episode_word_list[barrier][item];
      if (episode_index_list[barrier][item] > settled[word]) begin
        settled[word] = episode_index_list[barrier][item];
      end
      reduces_in_flight[word]--;
    end
    arms_settled[barrier]       += episode_arm_bytes[barrier];
    words_settled[barrier]      += episode_words[barrier];
    episode_lsu_posted[barrier]  = 1'b1;
    armed_model[barrier]         = 1'b0;
    completed_model++;
    completions_total++;
    lsu_done_cycle[barrier]      = cycle;
    lsu_done_total[barrier]++;
    while (core_rst_n && done_loads[barrier].size() > 0) begin
      void'(issue_load(done_loads[barrier].pop_front(), 1'b1));
    end
    episode_close_if_done(barrier);
  endfunction

  function automatic void net_done_seen(input int barrier);
    if (!episode_open[barrier] || episode_net_posted[barrier]) begin
      report_error($sformatf("net_out_done for barrier %0d with no completion due", barrier));
      return;
    end
    if (!episode_balanced(barrier)) begin
      report_error($sformatf("net_out_done for barrier %0d before its count can reach zero (%0d bytes armed, %0d words accepted)",
                             barrier, episode_arm_bytes[barrier], episode_words[barrier]));
      return;
    end
    episode_net_posted[barrier] = 1'b1;
    net_done_cycle[barrier]     = cycle;
    net_done_total[barrier]++;
    episode_close_if_done(barrier);
  endfunction

  // ==========================================================================
  // Requests and their drivers
  // ==========================================================================

  typedef struct {
    logic [ADDR_BITS-1:0]    addr;
    logic [OPCODE_BITS-1:0]  opcode;
    logic [BARRIER_BITS-1:0] barrier;
    logic [FLIT_BITS-1:0]    data;
    longint                  not_before;
    int                      serial;
    bit                      opaque;
  } flit_t;

  typedef struct {
    logic [KIND_BITS-1:0]    kind;
    logic [ADDR_BITS-1:0]    addr;
    logic [MASK_BITS-1:0]    mask;
    logic [TAG_BITS-1:0]     tag;
    logic [FLIT_BITS-1:0]    wdata;
    longint                  not_before;
    int                      serial;
  } request_t;

  flit_t    net_queue [$];
  flit_t    net_current;
  bit       net_presenting       = 1'b0;
  int       net_pushed           = 0;
  int       net_accepted_seq     = 0;
  int       net_dropped_seq      = 0;
  longint   net_accept_cycle [int];

  request_t lsu_queue [$];
  request_t lsu_current;
  bit       lsu_presenting       = 1'b0;
  int       lsu_pushed           = 0;
  int       lsu_accepted_seq     = 0;
  int       lsu_dropped_seq      = 0;
  longint   lsu_accept_cycle [int];

  int       flits_accepted_total = 0;
  int       lsu_stall_cycles     = 0;
  int       network_credits      = 0;
  longint   credits_posted_total = 0;

  // A paced network offers a flit only while it holds an ingress credit
  bit       network_paced        = 1'b0;
  bit       net_ready_before     = 1'b0;
  bit       net_valid_before     = 1'b0;

  // Load tags
  int             tag_state        [TAGS];
  bit             tag_waited       [TAGS];
  bit             tag_dropped      [TAGS];
  logic [11:0]    tag_addr         [TAGS];
  longint         tag_accept_cycle [TAGS];
  int             tag_floor        [TAGS][2];
  int             tag_latest       [TAGS][2];
  int             tag_latency      [TAGS];
  int             tag_stores_before [TAGS];
  logic [255:0]   tag_data         [TAGS];
  int             next_tag         = 0;
  int             slice_order      [SLICES][$];

  function automatic int push_flit(input logic [11:0] addr, input logic [2:0] opcode, input int barrier,
                                   input logic [255:0] data, input longint not_before = 0, input bit opaque = 1'b0);
    flit_t flit;
    flit.addr       = addr;
    flit.opcode     = opcode;
    flit.barrier    = 4'(barrier);
    flit.data       = data;
    flit.not_before = not_before;
    flit.opaque     = opaque;
    net_pushed++;
    flit.serial   = net_pushed;
    reduce_offers[word_of(addr, 0)]++;
    reduce_offers[word_of(addr, 1)]++;
    net_queue.push_back(flit);
    return flit.serial;
  endfunction

  function automatic int push_request(input logic [1:0] kind, input logic [11:0] addr, input logic [1:0] mask,
                                      input int tag, input logic [255:0] wdata, input longint not_before = 0);
    request_t request;
    request.kind       = kind;
    request.addr       = addr;
    request.mask       = mask;
    request.tag        = 6'(tag);
    request.wdata      = wdata;
    request.not_before = not_before;
    lsu_pushed++;
    request.serial   = lsu_pushed;
    if (kind == KIND_STORE) begin
      for (int half = 0; half < 2; half++) begin
        if (mask[half]) begin
          store_offers[word_of(addr, half)]++;
        end
      end
    end
    lsu_queue.push_back(request);
    return request.serial;
  endfunction

  function automatic int push_store(input logic [11:0] addr, input logic [255:0] data,
                                    input logic [1:0] mask = 2'b11, input longint not_before = 0);
    return push_request(KIND_STORE, addr, mask, $urandom_range(0, TAGS - 1), data, not_before);
  endfunction

  function automatic int push_arm(input int barrier, input logic [31:0] bytes, input longint not_before = 0);
    return push_request(KIND_ARM, 12'(barrier), 2'b00, 0, {224'd0, bytes}, not_before);
  endfunction

  function automatic int allocate_tag();
    int tag;
    for (int step = 0; step < TAGS; step++) begin
      tag      = (next_tag + step) % TAGS;
      if (tag_state[tag] == TAG_FREE) begin
        next_tag          = (tag + 1) % TAGS;
        tag_state[tag]    = TAG_QUEUED;
        tag_dropped[tag]  = 1'b0;
        tag_waited[tag]   = 1'b0;
        return tag;
      end
    end
    return -1;
  endfunction

  // Load with no waiter, checked by the model. Returns 0 when no tag is free.
  function automatic bit issue_load(input logic [11:0] addr, input bit at_front = 1'b0);
    int       tag;
    request_t request;
    tag = allocate_tag();
    if (tag < 0) begin
      return 1'b0;
    end
    if (at_front) begin
      request.kind       = KIND_LOAD;
      request.addr       = addr;
      request.mask       = 2'($urandom());
      request.tag        = 6'(tag);
      request.wdata      = '0;
      request.not_before = 0;
      lsu_pushed++;
      request.serial   = lsu_pushed;
      lsu_queue.push_front(request);
    end else begin
      void'(push_request(KIND_LOAD, addr, 2'($urandom()), tag, '0));
    end
    return 1'b1;
  endfunction

  function automatic void driver_flush();
    foreach (net_queue[index]) begin
      reduce_offers[word_of(net_queue[index].addr, 0)]--;
      reduce_offers[word_of(net_queue[index].addr, 1)]--;
    end
    if (net_presenting) begin
      reduce_offers[word_of(net_current.addr, 0)]--;
      reduce_offers[word_of(net_current.addr, 1)]--;
    end
    foreach (lsu_queue[index]) begin
      request_dropped(lsu_queue[index]);
    end
    if (lsu_presenting) begin
      request_dropped(lsu_current);
    end
    net_queue.delete();
    lsu_queue.delete();
    net_presenting  = 1'b0;
    lsu_presenting  = 1'b0;
    net_dropped_seq = net_pushed;
    lsu_dropped_seq = lsu_pushed;
  endfunction

  function automatic void request_dropped(input request_t request);
    if (request.kind == KIND_LOAD) begin
      tag_dropped[request.tag] = 1'b1;
      tag_state[request.tag]   = tag_waited[request.tag] ? TAG_DONE : TAG_FREE;
    end else if (request.kind == KIND_STORE) begin
      for (int half = 0; half < 2; half++) begin
        if (request.mask[half]) begin
          store_offers[word_of(request.addr, half)]--;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Accepted transfers
  // ==========================================================================

  function automatic void flit_accepted(input flit_t flit);
    int                   word;
    bit                   ambiguous;
    logic [WORD_BITS-1:0] result;
    for (int half = 0; half < 2; half++) begin
      word      = word_of(flit.addr, half);
      ambiguous = !store_settled(word);
      result    = reduce_word(flit.opcode, model_value(word), flit.data[half*128 +: 128]);
      reduce_offers[word]--;
      model_append(word, result, model_known(word) && !ambiguous && !flit.opaque, 1'b0);
      reduces_in_flight[word]++;
      barrier_word_accepted(int'(flit.barrier), word, latest[word]);
    end
    if (flit.opcode > OP_IMAX && !error_model[0]) begin
      error_model[0]      = 1'b1;
      error_address_model = flit.addr;
    end
    if (network_paced && network_credits <= 0) begin
      report_error($sformatf("flit %0d accepted beyond the credits granted", flit.serial));
    end
    net_accept_cycle[flit.serial] = cycle;
    net_accepted_seq                = flit.serial;
    flits_accepted_total++;
    network_credits--;
  endfunction

  function automatic void request_accepted(input request_t request);
    int  word;
    bit  ambiguous;
    int  tag;
    case (request.kind)
      KIND_LOAD: begin
        tag                   = int'(request.tag);
        tag_state[tag]        = TAG_OUT;
        tag_addr[tag]         = request.addr;
        tag_accept_cycle[tag] = cycle;
        for (int half = 0; half < 2; half++) begin
          word                   = word_of(request.addr, half);
          tag_floor[tag][half]   = settled[word];
          tag_latest[tag][half]  = latest[word];
        end
        tag_stores_before[tag] = slice_stores[request.addr[2:0]];
        slice_order[request.addr[2:0]].push_back(tag);
      end
      KIND_STORE: begin
        for (int half = 0; half < 2; half++) begin
          if (request.mask[half]) begin
            word      = word_of(request.addr, half);
            ambiguous = reduces_in_flight[word] > 0;
            store_offers[word]--;
            model_append(word, request.wdata[half*128 +: 128], !ambiguous, 1'b1);
            settled[word]          = latest[word];
            store_number[word]     = slice_stores[request.addr[2:0]] + 1;
          end
        end
        slice_stores[request.addr[2:0]]++;
      end
      KIND_ARM: begin
        arm_accepted(int'(request.addr[3:0]), request.wdata[31:0]);
      end
      default: begin
        error_model[1] = 1'b1;
      end
    endcase
    lsu_accept_cycle[request.serial] = cycle;
    lsu_accepted_seq                   = request.serial;
  endfunction

  // ==========================================================================
  // Load responses
  // ==========================================================================

  function automatic void check_load(input int tag, input logic [255:0] data);
    int                   word;
    int                   floor_index;
    int                   top_index;
    bit                   all_known;
    bit                   matched;
    logic [WORD_BITS-1:0] got;
    for (int half = 0; half < 2; half++) begin
      word        = word_of(tag_addr[tag], half);
      got         = data[half*128 +: 128];
      floor_index = tag_floor[tag][half];
      top_index   = latest[word];

      // A store accepted after the load is never seen by it
      for (int index = tag_latest[tag][half] + 1; index <= latest[word]; index++) begin
        if (history_store[word][index % HISTORY]) begin
          top_index = index - 1;
          break;
        end
      end
      if (top_index - floor_index >= HISTORY || latest[word] - floor_index >= HISTORY) begin
        loads_unchecked++;
        continue;
      end
      all_known = 1'b1;
      matched   = 1'b0;
      for (int index = floor_index; index <= top_index; index++) begin
        if (!history_known[word][index % HISTORY]) begin
          all_known = 1'b0;
        end else if (history_value[word][index % HISTORY] == got) begin
          matched = 1'b1;
        end
      end
      if (matched) begin
        loads_checked++;
      end else if (!all_known) begin
        loads_unchecked++;
      end else begin
        report_error($sformatf("load tag %0d flit 0x%03h half %0d: got %032h, expected %032h%s",
                               tag, tag_addr[tag], half, got, history_value[word][top_index % HISTORY],
                               (top_index > floor_index) ? $sformatf(" or one of %0d older values", top_index - floor_index) : ""));
      end
    end
  endfunction

  function automatic void response_seen(input int tag, input logic [255:0] data);
    int slice;
    int position;
    if (tag_state[tag] != TAG_OUT) begin
      report_error($sformatf("response with tag %0d, which has no load outstanding", tag));
      return;
    end
    slice = int'(tag_addr[tag][2:0]);
    if (slice_order[slice].size() == 0 || slice_order[slice][0] != tag) begin
      report_error($sformatf("slice %0d returned tag %0d ahead of an older load (tag %0d)",
                             slice, tag, (slice_order[slice].size() > 0) ? slice_order[slice][0] : -1));
    end
    position = -1;
    for (int index = 0; index < slice_order[slice].size(); index++) begin
      if (slice_order[slice][index] == tag && position < 0) begin
        position = index;
      end
    end
    if (position >= 0) begin
      slice_order[slice].delete(position);
    end
    check_load(tag, data);
    if (tag_stores_before[tag] > slice_stores_settled[slice]) begin
      slice_stores_settled[slice] = tag_stores_before[tag];
    end
    tag_latency[tag] = int'(cycle - tag_accept_cycle[tag]);
    tag_data[tag]    = data;
    tag_state[tag]   = tag_waited[tag] ? TAG_DONE : TAG_FREE;
  endfunction

  // ==========================================================================
  // Core reset in the model
  // ==========================================================================

  int     core_reset_edges      = 0;
  bit     core_reset_pulse      = 1'b0;
  int     core_release_edges    = 1000;
  bit     expect_reset_credit   = 1'b0;
  bit     net_ready_seen        = 1'b1;
  bit     lsu_ready_seen        = 1'b1;
  longint net_first_ready_cycle = 0;
  longint lsu_first_ready_cycle = 0;

  // Everything that was in flight may or may not have reached the SRAM
  function automatic void core_reset_model();
    int word;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[tag] == TAG_OUT) begin
        tag_dropped[tag] = 1'b1;
        tag_state[tag]   = tag_waited[tag] ? TAG_DONE : TAG_FREE;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_order[slice].delete();
    end
    foreach (touched_list[index]) begin
      word = touched_list[index];
      model_append(word, '0, 1'b0, 1'b1);
      settled[word]           = latest[word];
      reduces_in_flight[word] = 0;
    end
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      episode_clear(barrier);
      plan_active[barrier]    = 1'b0;
      count_model[barrier]    = 0;
      arms_accepted[barrier]  = 0;
      arms_settled[barrier]   = 0;
      words_accepted[barrier] = 0;
      words_settled[barrier]  = 0;
      armed_model[barrier]    = 1'b0;
      done_loads[barrier].delete();
    end
    applied_model       = 0;
    completed_model     = 0;
    error_model         = '0;
    error_address_model = '0;
    network_credits     = 0;
    expect_reset_credit = 1'b1;
  endfunction

  // Phase of the last rise of core_rst_n in the core cycle
  realtime core_edge_time  = 0;
  real     core_rise_phase = 0.5;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_rise_phase = ($realtime - core_edge_time) / core_period_ns;
  end

  // The synchronizer releases at the second or third edge and the top reset
  // two edges later, so ready rises at the sixth or seventh. A rise well clear
  // of both edges of its cycle must give the sixth. Test mode passes the reset
  // straight through.
  function automatic void check_first_ready(input string name);
    bit rise_clear;
    rise_clear = core_rise_phase >= RISE_CLEAR_FRACTION && core_rise_phase <= 1.0 - RISE_CLEAR_FRACTION;
    if (test_mode) begin
      return;
    end
    if (rise_clear && core_release_edges != READY_FIRST_EDGE) begin
      report_error($sformatf("%s first high at edge %0d after core_rst_n rose at %.2f of a cycle, expected %0d", name,
                             core_release_edges, core_rise_phase, READY_FIRST_EDGE));
    end else if (core_release_edges < READY_FIRST_EDGE || core_release_edges > READY_FIRST_EDGE + 1) begin
      report_error($sformatf("%s first high at edge %0d after core_rst_n rose, expected %0d or %0d", name,
                             core_release_edges, READY_FIRST_EDGE, READY_FIRST_EDGE + 1));
    end
  endfunction

  // The network's counter for this engine is cleared by the same core_rst_n,
  // and a paced network withdraws its flit with it.
  function automatic void network_reset();
    network_credits = 0;
    if (network_paced) begin
      foreach (net_queue[index]) begin
        reduce_offers[word_of(net_queue[index].addr, 0)]--;
        reduce_offers[word_of(net_queue[index].addr, 1)]--;
      end
      if (net_presenting) begin
        reduce_offers[word_of(net_current.addr, 0)]--;
        reduce_offers[word_of(net_current.addr, 1)]--;
      end
      net_queue.delete();
      net_presenting  = 1'b0;
      net_dropped_seq = net_pushed;
      net_in_valid    <= 1'b0;
    end
  endfunction

  // Ready must drop with the reset input, before any clock edge
  always @(negedge core_rst_n) begin
    core_reset_pulse = 1'b1;
    network_reset();
    #0.05;
    if (net_in_ready || lsu_req_ready) begin
      report_error($sformatf("ready high after core_rst_n fell (net_in_ready %0d, lsu_req_ready %0d)", net_in_ready, lsu_req_ready));
    end
  end

  // ==========================================================================
  // Core-side monitors and drivers
  // ==========================================================================

  task automatic net_present();
    if (!net_presenting && net_queue.size() > 0 && net_queue[0].not_before <= cycle + 1
        && (!network_paced || network_credits > 0)) begin
      net_current    = net_queue.pop_front();
      net_presenting = 1'b1;
      net_in_addr    <= net_current.addr;
      net_in_opcode  <= net_current.opcode;
      net_in_barrier <= net_current.barrier;
      net_in_data    <= net_current.data;
    end
    net_in_valid <= net_presenting;
  endtask

  task automatic lsu_present();
    if (!lsu_presenting && lsu_queue.size() > 0 && lsu_queue[0].not_before <= cycle + 1) begin
      lsu_current    = lsu_queue.pop_front();
      lsu_presenting = 1'b1;
      lsu_req_kind   <= lsu_current.kind;
      lsu_req_addr   <= lsu_current.addr;
      lsu_req_mask   <= lsu_current.mask;
      lsu_req_tag    <= lsu_current.tag;
      lsu_req_wdata  <= lsu_current.wdata;
    end
    lsu_req_valid <= lsu_presenting;
  endtask

  task automatic core_edge();
    logic [15:0] armed_now;

    // Reset in progress, or a pulse that ended between two edges
    if (!core_rst_n || core_reset_pulse) begin
      core_reset_pulse = 1'b0;
      core_reset_edges++;
      core_release_edges = 0;
      if (net_in_ready || lsu_req_ready) begin
        report_error("ready high at a clock edge during core reset");
      end
      if (core_reset_edges == 1) begin
        core_reset_model();
      end
      if (lsu_rsp_valid || lsu_done_valid || net_out_done_valid || net_out_credit_valid) begin
        report_error($sformatf("output active at edge %0d of core reset (rsp %0d, lsu_done %0d, net_out_done %0d, credit %0d)",
                               core_reset_edges, lsu_rsp_valid, lsu_done_valid, net_out_done_valid, net_out_credit_valid));
      end
      net_ready_seen = 1'b0;
      lsu_ready_seen = 1'b0;
      if (core_rst_n) begin
        core_reset_edges   = 0;
        core_release_edges = 1;
      end
      net_present();
      lsu_present();
      return;
    end
    core_reset_edges = 0;
    core_release_edges++;

    // Recovery after a reset
    if (!net_ready_seen && net_in_ready) begin
      net_ready_seen        = 1'b1;
      net_first_ready_cycle = cycle;
      check_first_ready("net_in_ready");
    end
    if (!lsu_ready_seen && lsu_req_ready) begin
      lsu_ready_seen        = 1'b1;
      lsu_first_ready_cycle = cycle;
      check_first_ready("lsu_req_ready");
    end
    if (core_release_edges == READY_AFTER_RESET_LIMIT + 1 && (!net_ready_seen || !lsu_ready_seen)) begin
      report_error($sformatf("ready still low %0d cycles after core reset (net_in %0d, lsu %0d)",
                             READY_AFTER_RESET_LIMIT, net_ready_seen, lsu_ready_seen));
    end
    if (expect_reset_credit && core_release_edges == CREDIT_AFTER_RESET_LIMIT + 1) begin
      report_error($sformatf("no credit post within %0d cycles after core reset", CREDIT_AFTER_RESET_LIMIT));
    end

    // Responses and completions
    if (lsu_rsp_valid) begin
      response_seen(int'(lsu_rsp_tag), lsu_rsp_rdata);
    end
    if (lsu_done_valid) begin
      lsu_done_seen(int'(lsu_done_barrier));
    end
    if (net_out_done_valid) begin
      net_done_seen(int'(net_out_done_barrier));
    end

    // Ready may drop with a credit held only for one cycle after an empty capture
    if (network_paced && network_credits > 0 && !net_in_ready && !(net_ready_before && !net_valid_before)) begin
      report_error($sformatf("net_in_ready low while the network holds %0d credits", network_credits));
    end
    net_ready_before = net_in_ready;
    net_valid_before = net_in_valid;

    // Credits
    if (net_out_credit_valid) begin
      credits_posted_total += longint'(net_out_credit_count);
      if (net_out_credit_count == 0 || net_out_credit_count > INGRESS_DEPTH) begin
        report_error($sformatf("credit post with count %0d", net_out_credit_count));
      end
      if (expect_reset_credit) begin
        if (net_out_credit_count != INGRESS_DEPTH) begin
          report_error($sformatf("first credit post after reset has count %0d, expected %0d", net_out_credit_count, INGRESS_DEPTH));
        end
        if (!test_mode && (!net_ready_seen || net_first_ready_cycle != cycle)) begin
          report_error($sformatf("first credit post after reset at edge %0d after the reset ended, apart from net_in_ready",
                                 core_release_edges));
        end
        expect_reset_credit = 1'b0;
      end
      network_credits += int'(net_out_credit_count);
      if (network_credits > INGRESS_DEPTH) begin
        report_error($sformatf("network holds %0d credits, more than the %0d buffer entries", network_credits, INGRESS_DEPTH));
        network_credits = INGRESS_DEPTH;
      end
    end

    // Accepted transfers
    if (net_in_valid && net_in_ready && net_presenting) begin
      flit_accepted(net_current);
      net_presenting = 1'b0;
    end
    if (lsu_req_valid && lsu_req_ready && lsu_presenting) begin
      request_accepted(lsu_current);
      lsu_presenting = 1'b0;
    end else if (lsu_req_valid && !lsu_req_ready) begin
      lsu_stall_cycles++;
    end

    armed_now = '0;
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      armed_now[barrier] = episode_open[barrier] && episode_armed[barrier] && !episode_lsu_posted[barrier];
    end
    armed_window_mask |= armed_now;

    net_present();
    lsu_present();
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      core_edge();
    end
    if (cycle == watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    int          id;
    logic        select;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
  } ahb_item_t;

  ahb_item_t   ahb_queue [$];
  ahb_item_t   ahb_address_item;
  ahb_item_t   ahb_data_item;
  bit          ahb_address_busy     = 1'b0;
  bit          ahb_data_busy        = 1'b0;
  bit          ahb_error_first      = 1'b0;
  int          ahb_wait_cycles      = 0;
  int          ahb_next_id          = 0;
  int          ahb_transfers        = 0;
  int          fabric_reset_edges   = 0;
  int          fabric_awake_edges   = 0;
  logic [31:0] ahb_result_data [SLOTS];
  int          ahb_result_resp [SLOTS];
  bit          ahb_result_done [SLOTS];

  function automatic int ahb_push(input logic write, input logic [11:0] addr, input logic [2:0] size,
                                  input logic [1:0] trans, input logic [31:0] wdata, input logic select = 1'b1);
    ahb_item_t item;
    ahb_next_id++;
    item.id     = ahb_next_id;
    item.select = select;
    item.write  = write;
    item.addr   = addr;
    item.size   = size;
    item.trans  = trans;
    item.wdata  = wdata;
    ahb_result_done[item.id % SLOTS] = 1'b0;
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  function automatic void ahb_finish(input ahb_item_t item, input logic [31:0] data, input int resp);
    ahb_result_data[item.id % SLOTS]  = data;
    ahb_result_resp[item.id % SLOTS]  = resp;
    ahb_result_done[item.id % SLOTS]  = 1'b1;
    if (resp != RESP_ABANDONED) begin
      ahb_transfers++;
    end
  endfunction

  // The master is reset by the same fabric_rst_n, at once, so a pulse that
  // spans no edge also abandons its transfers.
  function automatic void ahb_master_reset();
    if (ahb_address_busy) begin
      ahb_finish(ahb_address_item, '0, RESP_ABANDONED);
    end
    if (ahb_data_busy) begin
      ahb_finish(ahb_data_item, '0, RESP_ABANDONED);
    end
    while (ahb_queue.size() > 0) begin
      ahb_finish(ahb_queue.pop_front(), '0, RESP_ABANDONED);
    end
    ahb_address_busy   = 1'b0;
    ahb_data_busy      = 1'b0;
    fabric_awake_edges = 0;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
  endfunction

  always @(negedge fabric_rst_n) begin
    ahb_master_reset();
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      ahb_master_reset();
      if (checking && fabric_reset_edges >= 2 && (ahb_hreadyout || ahb_hresp)) begin
        report_error($sformatf("AHB slave not waiting during fabric reset (hreadyout %0d, hresp %0d)", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      fabric_reset_edges = 0;
      fabric_awake_edges++;
      if (ahb_hreadyout) begin

        // Data phase ends
        if (ahb_data_busy) begin
          if (ahb_hresp && !ahb_error_first) begin
            report_error($sformatf("AHB ERROR response to 0x%03h without its first cycle", ahb_data_item.addr));
          end
          if (!ahb_hresp && ahb_error_first) begin
            report_error($sformatf("AHB ERROR response to 0x%03h ended with OKAY", ahb_data_item.addr));
          end
          if (ahb_data_item.trans != HTRANS_NONSEQ && (ahb_wait_cycles != 0 || ahb_hresp)) begin
            report_error($sformatf("AHB %s transfer got %0d wait cycles and response %0d",
                                   (ahb_data_item.trans == HTRANS_IDLE) ? "IDLE" : "BUSY", ahb_wait_cycles, ahb_hresp));
          end
          ahb_finish(ahb_data_item, ahb_hrdata, ahb_hresp ? RESP_ERROR : RESP_OKAY);
        end

        // Address phase moves to the data phase
        ahb_data_busy   = ahb_address_busy;
        ahb_data_item   = ahb_address_item;
        ahb_error_first = 1'b0;
        ahb_wait_cycles = 0;
        if (ahb_address_busy) begin
          ahb_hwdata <= ahb_address_item.write ? ahb_address_item.wdata : 32'h0BAD_F00D;
        end

        // Next address phase
        if (ahb_queue.size() > 0) begin
          ahb_address_item = ahb_queue.pop_front();
          ahb_address_busy = 1'b1;
          ahb_hsel   <= ahb_address_item.select;
          ahb_haddr  <= ahb_address_item.addr;
          ahb_htrans <= ahb_address_item.trans;
          ahb_hwrite <= ahb_address_item.write;
          ahb_hsize  <= ahb_address_item.size;
        end else begin
          ahb_address_busy = 1'b0;
          ahb_hsel   <= 1'b0;
          ahb_htrans <= HTRANS_IDLE;
        end
      end else begin

        // Wait state, in which a master may turn IDLE into a transfer
        if (!ahb_data_busy) begin
          if (checking && fabric_awake_edges > AHB_WAKE_EDGES) begin
            report_error($sformatf("AHB hreadyout low with no transfer in its data phase, %0d edges after fabric reset",
                                   fabric_awake_edges));
          end
          if (!ahb_address_busy && ahb_queue.size() > 0) begin
            ahb_present();
          end
        end else begin
          ahb_wait_cycles++;
          if (ahb_error_first && !ahb_hresp) begin
            report_error($sformatf("AHB ERROR response to 0x%03h dropped before it ended", ahb_data_item.addr));
          end
          ahb_error_first = ahb_hresp;
          if (ahb_wait_cycles == AHB_WAIT_LIMIT) begin
            report_error($sformatf("AHB transfer to 0x%03h still waiting after %0d fabric cycles", ahb_data_item.addr, AHB_WAIT_LIMIT));
          end
        end
      end
    end
  end

  // Drives the next queued transfer as an address phase at once
  function automatic void ahb_present();
    ahb_address_item = ahb_queue.pop_front();
    ahb_address_busy = 1'b1;
    ahb_hsel   <= ahb_address_item.select;
    ahb_haddr  <= ahb_address_item.addr;
    ahb_htrans <= ahb_address_item.trans;
    ahb_hwrite <= ahb_address_item.write;
    ahb_hsize  <= ahb_address_item.size;
  endfunction

  task automatic ahb_wait(input int id, output logic [31:0] data, output int resp);
    while (!ahb_result_done[id % SLOTS]) begin
      @(posedge fabric_clk);
    end
    data = ahb_result_data[id % SLOTS];
    resp = ahb_result_resp[id % SLOTS];
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] data, output int resp, input logic [2:0] size = 3'd2);
    int id;
    id = ahb_push(write, addr, size, HTRANS_NONSEQ, wdata);
    ahb_wait(id, data, resp);
  endtask

  function automatic string response_name(input int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "abandoned";
    endcase
  endfunction

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string label);
    logic [31:0] data;
    int          resp;
    ahb_access(1'b0, addr, '0, data, resp);
    if (resp != RESP_OKAY) begin
      report_error($sformatf("%s: read of 0x%03h got %s", label, addr, response_name(resp)));
    end else if (data !== expected) begin
      report_error($sformatf("%s: read of 0x%03h got 0x%08h, expected 0x%08h", label, addr, data, expected));
    end
  endtask

  task automatic ahb_expect_response(input logic write, input logic [11:0] addr, input logic [2:0] size,
                                     input int expected, input string label);
    logic [31:0] data;
    int          resp;
    ahb_access(write, addr, 32'hFFFF_FFFF, data, resp, size);
    if (resp != expected) begin
      report_error($sformatf("%s: %s of 0x%03h size %0d got %s, expected %s", label, write ? "write" : "read",
                             addr, size, response_name(resp), response_name(expected)));
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata, input string label);
    logic [31:0] data;
    int          resp;
    ahb_access(1'b1, addr, wdata, data, resp);
    if (resp != RESP_OKAY) begin
      report_error($sformatf("%s: write of 0x%03h got %s", label, addr, response_name(resp)));
    end
  endtask

  function automatic logic [31:0] count_register(input longint count);
    logic [COUNT_BITS-1:0] wrapped;
    wrapped = COUNT_BITS'(count);
    return 32'(signed'(wrapped));
  endfunction

  function automatic logic [31:0] status_model();
    logic [31:0] status;
    status = '0;
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      status[barrier] = armed_model[barrier];
    end
    return status;
  endfunction

  // Register at rest, against the model
  function automatic void register_expected(input int index, output logic [11:0] addr, output logic [31:0] value,
                                            output string name);
    case (index)
      0:       begin addr = REG_ID;         value = ID_VALUE;                       name = "ID";         end
      1:       begin addr = REG_CONFIG;     value = CONFIG_VALUE;                   name = "CONFIG";     end
      2:       begin addr = REG_STATUS;     value = status_model();                 name = "STATUS";     end
      3:       begin addr = REG_ERROR;      value = {29'd0, error_model};           name = "ERROR";      end
      4:       begin addr = REG_ERROR_ADDR; value = {20'd0, error_address_model};   name = "ERROR_ADDR"; end
      5:       begin addr = REG_APPLIED;    value = 32'(applied_model);             name = "APPLIED";    end
      6:       begin addr = REG_COMPLETED;  value = 32'(completed_model);           name = "COMPLETED";  end
      default: begin
        addr  = REG_COUNT + 12'(4 * (index - 7));
        value = count_register(count_model[index - 7]);
        name  = $sformatf("COUNT[%0d]", index - 7);
      end
    endcase
  endfunction

  task automatic check_registers_body();
    logic [11:0] addr;
    logic [31:0] value;
    string       name;
    for (int index = 0; index < 7 + BARRIERS; index++) begin
      register_expected(index, addr, value, name);
      ahb_expect(addr, value, {service_label, " ", name});
    end
  endtask

  // Register reads while traffic runs, against bounds taken before and after
  task automatic ahb_read_in_traffic();
    logic [31:0] data;
    int          resp;
    int          pick;
    int          barrier;
    logic [11:0] addr;
    longint      low;
    longint      high;
    longint      value;
    int          open_episodes;
    longint      applied_floor;
    longint      completed_floor;
    longint      arms_floor;
    longint      words_floor;

    pick    = $urandom_range(0, 9);
    barrier = $urandom_range(0, BARRIERS - 1);
    case (pick)
      0:       addr = REG_ID;
      1:       addr = REG_CONFIG;
      2:       addr = REG_STATUS;
      3:       addr = REG_ERROR;
      4, 5:    addr = REG_APPLIED;
      6:       addr = REG_COMPLETED;
      default: addr = REG_COUNT + 12'(4 * barrier);
    endcase

    applied_floor = 0;
    for (int index = 0; index < BARRIERS; index++) begin
      applied_floor += words_settled[index];
    end
    completed_floor   = completed_model;
    arms_floor        = arms_settled[barrier];
    words_floor       = words_settled[barrier];
    armed_window_mask = '0;
    ahb_access(1'b0, addr, '0, data, resp);
    if (resp == RESP_ABANDONED) begin
      return;
    end
    if (resp != RESP_OKAY) begin
      report_error($sformatf("read of 0x%03h during traffic got %s", addr, response_name(resp)));
      return;
    end

    open_episodes = 0;
    for (int index = 0; index < BARRIERS; index++) begin
      open_episodes += episode_open[index] ? 1 : 0;
    end
    case (pick)
      0: begin
        if (data != ID_VALUE) report_error($sformatf("ID read 0x%08h during traffic", data));
      end
      1: begin
        if (data != CONFIG_VALUE) report_error($sformatf("CONFIG read 0x%08h during traffic", data));
      end
      2: begin
        if ((data[15:0] & ~armed_window_mask) != 0 || data[31:17] != 0) begin
          report_error($sformatf("STATUS read 0x%08h during traffic, armed barriers could be 0x%04h", data, armed_window_mask));
        end
      end
      3: begin
        if (data != {29'd0, error_model}) report_error($sformatf("ERROR read 0x%08h during traffic, expected 0x%08h", data, error_model));
      end
      4, 5: begin
        low  = applied_floor;
        high = applied_model;
        if (longint'(data) < low || longint'(data) > high) begin
          report_error($sformatf("APPLIED read %0d during traffic, expected %0d to %0d", data, low, high));
        end
      end
      6: begin
        low  = completed_floor;
        high = completed_model + open_episodes;
        if (longint'(data) < low || longint'(data) > high) begin
          report_error($sformatf("COMPLETED read %0d during traffic, expected %0d to %0d", data, low, high));
        end
      end
      default: begin
        value = longint'(signed'(data));
        low   = arms_floor - 16 * words_accepted[barrier];
        high  = arms_accepted[barrier] - 16 * words_floor;
        if (data[31:COUNT_BITS-1] != {(33 - COUNT_BITS){data[COUNT_BITS-1]}} || value < low || value > high) begin
          report_error($sformatf("COUNT[%0d] read 0x%08h during traffic, expected %0d to %0d", barrier, data, low, high));
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_fabric(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_flit(input int serial);
    while (net_accepted_seq < serial && net_dropped_seq < serial) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_request(input int serial);
    while (lsu_accepted_seq < serial && lsu_dropped_seq < serial) begin
      @(negedge core_clk);
    end
  endtask

  task automatic load_body();
    int tag;
    tag = allocate_tag();
    while (tag < 0) begin
      @(negedge core_clk);
      tag = allocate_tag();
    end
    tag_waited[tag] = 1'b1;
    void'(push_request(KIND_LOAD, service_addr, 2'b11, tag, '0, service_not_before));
    while (tag_state[tag] != TAG_DONE) begin
      @(negedge core_clk);
    end
    service_data    = tag_data[tag];
    service_latency = tag_dropped[tag] ? -1 : tag_latency[tag];
    tag_waited[tag] = 1'b0;
    tag_state[tag]  = TAG_FREE;
  endtask

  // ==========================================================================
  // Shared routines
  // ==========================================================================

  // A task is built into every place that calls it, which made the bench's C++
  // too large to compile. These long ones run in one process of their own.
  localparam int SERVICE_DRAIN     = 1;
  localparam int SERVICE_CLOSED    = 2;
  localparam int SERVICE_LOAD      = 3;
  localparam int SERVICE_REGISTERS = 4;

  task automatic service_lock();
    while (service_busy) begin
      @(negedge core_clk);
    end
    service_busy = 1'b1;
  endtask

  task automatic service_do(input int command);
    service_command = command;
    while (service_command != 0) begin
      @(negedge core_clk);
    end
    service_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      case (service_command)
        SERVICE_DRAIN:     drain_body();
        SERVICE_CLOSED:    wait_closed_body();
        SERVICE_LOAD:      load_body();
        SERVICE_REGISTERS: check_registers_body();
        default:           ;
      endcase
      service_command = 0;
    end
  end

  task automatic drain(input string label, input int limit = 3000);
    service_lock();
    service_label = label;
    service_limit = limit;
    service_do(SERVICE_DRAIN);
  endtask

  task automatic wait_closed(input int barrier, input string label, input int limit = 3000);
    service_lock();
    service_barrier = barrier;
    service_label   = label;
    service_limit   = limit;
    service_do(SERVICE_CLOSED);
  endtask

  task automatic load_flit(input logic [11:0] addr, output logic [255:0] data, output int latency, input longint not_before = 0);
    service_lock();
    service_addr       = addr;
    service_not_before = not_before;
    service_do(SERVICE_LOAD);
    data    = service_data;
    latency = service_latency;
  endtask

  task automatic check_registers(input string label);
    service_lock();
    service_label = label;
    service_do(SERVICE_REGISTERS);
  endtask

  // An arm or flit of the barrier still waits at a port
  function automatic bit barrier_offered(input int barrier);
    if (net_presenting && int'(net_current.barrier) == barrier) return 1'b1;
    if (lsu_presenting && lsu_current.kind == KIND_ARM && int'(lsu_current.addr[3:0]) == barrier) return 1'b1;
    foreach (net_queue[index]) begin
      if (int'(net_queue[index].barrier) == barrier) return 1'b1;
    end
    foreach (lsu_queue[index]) begin
      if (lsu_queue[index].kind == KIND_ARM && int'(lsu_queue[index].addr[3:0]) == barrier) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit completion_due();
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      if (episode_balanced(barrier) && !(episode_lsu_posted[barrier] && episode_net_posted[barrier])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit engine_quiet();
    if (net_queue.size() > 0 || net_presenting || lsu_queue.size() > 0 || lsu_presenting) return 1'b0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[tag] == TAG_OUT || tag_state[tag] == TAG_QUEUED) return 1'b0;
    end
    if (completion_due()) return 1'b0;
    return network_credits == INGRESS_DEPTH;
  endfunction

  // Everything accepted has finished: loads answered, completions posted, credits home
  task automatic drain_body();
    longint start;
    int     outstanding;
    string  label;
    int     limit;
    label = service_label;
    limit = service_limit;
    start = cycle;
    while (!engine_quiet()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        outstanding = 0;
        for (int tag = 0; tag < TAGS; tag++) begin
          outstanding += (tag_state[tag] == TAG_OUT) ? 1 : 0;
        end
        report_error($sformatf("%s: not quiet after %0d cycles (%0d flits and %0d requests queued, %0d loads outstanding, completion due %0d, %0d credits)",
                               label, limit, net_queue.size() + net_presenting, lsu_queue.size() + lsu_presenting,
                               outstanding, completion_due(), network_credits));
        for (int barrier = 0; barrier < BARRIERS; barrier++) begin
          if (episode_balanced(barrier) && !(episode_lsu_posted[barrier] && episode_net_posted[barrier])) begin
            report_error($sformatf("%s: barrier %0d never completed (%0d words, lsu_done %0d, net_out_done %0d)",
                                   label, barrier, episode_words[barrier], episode_lsu_posted[barrier], episode_net_posted[barrier]));
          end
        end
        driver_flush();
        return;
      end
    end
    wait_cycles(STORE_FINAL_DISTANCE + 4);
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_stores_settled[slice] = slice_stores[slice];
    end
    foreach (touched_list[index]) begin
      touched[touched_list[index]] = 1'b0;
    end
    touched_list.delete();
  endtask

  task automatic wait_closed_body();
    longint start;
    int     barrier;
    string  label;
    int     limit;
    barrier = service_barrier;
    label   = service_label;
    limit   = service_limit;
    start   = cycle;
    while (episode_open[barrier] || barrier_offered(barrier)) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        report_error($sformatf("%s: barrier %0d not completed after %0d cycles (%0d bytes armed, %0d words, lsu_done %0d, net_out_done %0d)",
                               label, barrier, limit, episode_arm_bytes[barrier], episode_words[barrier],
                               episode_lsu_posted[barrier], episode_net_posted[barrier]));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Directed helpers
  // ==========================================================================

  task automatic store_now(input logic [11:0] addr, input logic [255:0] data);
    wait_request(push_store(addr, data));
  endtask

  task automatic load_expect(input logic [11:0] addr, input logic [255:0] expected, input string label);
    logic [255:0] data;
    int           latency;
    load_flit(addr, data, latency);
    if (latency < 0) begin
      report_error($sformatf("%s: load of 0x%03h got no response", label, addr));
    end else if (data !== expected) begin
      report_error($sformatf("%s: load of 0x%03h got %064h, expected %064h", label, addr, data, expected));
    end
  endtask

  // Half of a flit after an order-free meeting of a store and a reduce
  task automatic load_expect_any(input logic [11:0] addr, input int half, input logic [127:0] first,
                                 input logic [127:0] second, input logic [127:0] third, input string label,
                                 output int seen);
    logic [255:0] data;
    logic [127:0] got;
    int           latency;
    load_flit(addr, data, latency);
    got  = data[half*128 +: 128];
    seen = (got === first) ? 0 : (got === second) ? 1 : (got === third) ? 2 : -1;
    if (latency < 0) begin
      report_error($sformatf("%s: load of 0x%03h got no response", label, addr));
    end else if (got !== first && got !== second && got !== third) begin
      report_error($sformatf("%s: half %0d of 0x%03h is %032h, expected %032h, %032h or %032h",
                             label, half, addr, got, first, second, third));
    end
  endtask

  // Stores random data into every flit given and waits for quiet
  task automatic initialize(input logic [11:0] addresses [$], input string label);
    foreach (addresses[index]) begin
      void'(push_store(addresses[index], random_flit(random_opcode())));
    end
    drain(label);
  endtask

  task automatic reduce_and_complete(input logic [11:0] addr, input logic [2:0] opcode, input int barrier,
                                     input logic [255:0] data, input string label);
    void'(push_arm(barrier, 32));
    void'(push_flit(addr, opcode, barrier, data));
    wait_closed(barrier, label);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  int          traffic_reduce_percent = 60;
  int          traffic_lsu_percent    = 50;
  int          traffic_store_percent  = 25;
  int          traffic_episodes       = 4;
  bit          traffic_running        = 1'b0;
  bit          traffic_abort          = 1'b0;
  bit          background_reading     = 1'b0;

  function automatic int free_barrier();
    int start;
    int barrier;
    start = $urandom_range(0, BARRIERS - 1);
    for (int step = 0; step < BARRIERS; step++) begin
      barrier = (start + step) % BARRIERS;
      if (!plan_active[barrier] && !episode_open[barrier]) begin
        return barrier;
      end
    end
    return -1;
  endfunction

  function automatic bit reduce_allowed(input logic [11:0] addr);
    int word;
    for (int half = 0; half < 2; half++) begin
      word = word_of(addr, half);
      if (store_offers[word] != 0 || !store_settled(word) || reduces_in_flight[word] + reduce_offers[word] >= 6) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit store_allowed(input logic [11:0] addr, input logic [1:0] mask);
    int word;
    for (int half = 0; half < 2; half++) begin
      word = word_of(addr, half);
      if (mask[half] && (reduce_offers[word] != 0 || reduces_in_flight[word] != 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void traffic_reduce();
    int          barrier;
    int          active;
    int          start;
    logic [11:0] addr;
    logic [2:0]  opcode;

    // Continue an open plan, or start one
    barrier = -1;
    start   = $urandom_range(0, BARRIERS - 1);
    active  = 0;
    for (int step = 0; step < BARRIERS; step++) begin
      if (plan_active[(start + step) % BARRIERS]) begin
        active++;
        if (barrier < 0 && plan_pushed[(start + step) % BARRIERS] < plan_flits[(start + step) % BARRIERS]) begin
          barrier = (start + step) % BARRIERS;
        end
      end
    end
    if ((barrier < 0 || $urandom_range(0, 3) == 0) && active < traffic_episodes) begin
      barrier = free_barrier();
      if (barrier >= 0) begin
        plan_active[barrier]     = 1'b1;
        plan_flits[barrier]      = $urandom_range(1, 6);
        plan_pushed[barrier]     = 0;
        plan_arm_pushed[barrier] = 1'b0;
        case ($urandom_range(0, 3))
          0, 1:    plan_arm_after[barrier] = 0;
          2:       plan_arm_after[barrier] = $urandom_range(1, plan_flits[barrier]);
          default: plan_arm_after[barrier] = plan_flits[barrier];
        endcase
        plan_addresses[barrier].delete();
      end
    end
    if (barrier < 0 || plan_pushed[barrier] >= plan_flits[barrier]) begin
      return;
    end

    for (int attempt = 0; attempt < 6; attempt++) begin
      addr = footprint[$urandom_range(0, footprint.size() - 1)];
      if (reduce_allowed(addr)) begin
        opcode = random_opcode();
        void'(push_flit(addr, opcode, barrier, random_flit(opcode)));
        plan_pushed[barrier]++;
        plan_addresses[barrier].push_back(addr);
        return;
      end
    end
  endfunction

  function automatic bit traffic_arm();
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      if (plan_active[barrier] && !plan_arm_pushed[barrier] && plan_pushed[barrier] >= plan_arm_after[barrier]
          && (plan_arm_after[barrier] < plan_flits[barrier] || episode_words[barrier] == 2 * plan_flits[barrier])) begin
        void'(push_arm(barrier, 32 * plan_flits[barrier]));
        plan_arm_pushed[barrier] = 1'b1;
        for (int index = 0; index < plan_addresses[barrier].size(); index++) begin
          done_loads[barrier].push_back(plan_addresses[barrier][index]);
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void traffic_lsu();
    logic [11:0] addr;
    logic [1:0]  mask;
    if (traffic_arm()) begin
      return;
    end
    addr = footprint[$urandom_range(0, footprint.size() - 1)];
    if ($urandom_range(0, 99) < traffic_store_percent) begin
      case ($urandom_range(0, 19))
        0:             mask = 2'b00;
        1, 2, 3:       mask = 2'b01;
        4, 5, 6:       mask = 2'b10;
        default:       mask = 2'b11;
      endcase
      for (int attempt = 0; attempt < 4; attempt++) begin
        if (store_allowed(addr, mask)) begin
          void'(push_store(addr, random_flit(random_opcode()), mask));
          void'(issue_load(addr));
          return;
        end
        addr = footprint[$urandom_range(0, footprint.size() - 1)];
      end
    end
    void'(issue_load(addr));
  endfunction

  task automatic random_traffic(input int cycles, input bit with_ahb);
    longint stop;
    stop            = cycle + cycles;
    traffic_running = 1'b1;
    if (with_ahb) begin
      background_reading = 1'b1;
      fork
        begin
          while (cycle < stop && !traffic_abort) begin
            wait_cycles($urandom_range(8, 40));
            ahb_read_in_traffic();
          end
          background_reading = 1'b0;
        end
      join_none
    end
    while (cycle < stop && !traffic_abort) begin
      @(negedge core_clk);
      if (traffic_abort) begin
        break;
      end
      if (net_queue.size() < 2 && $urandom_range(0, 99) < traffic_reduce_percent) begin
        traffic_reduce();
      end
      if (lsu_queue.size() < 2 && $urandom_range(0, 99) < traffic_lsu_percent) begin
        traffic_lsu();
      end
    end

    // Finish every plan that was started
    while (!traffic_abort) begin
      int left;
      left = 0;
      for (int barrier = 0; barrier < BARRIERS; barrier++) begin
        if (plan_active[barrier] && plan_pushed[barrier] < plan_flits[barrier]) begin
          left++;
        end
      end
      if (left == 0) break;
      @(negedge core_clk);
      if (net_queue.size() < 2) begin
        traffic_reduce();
      end
      if (lsu_queue.size() < 2) begin
        void'(traffic_arm());
      end
      if (cycle > stop + 4000) begin
        report_error("random traffic could not finish its barrier plans");
        break;
      end
    end
    while (!traffic_abort) begin
      bit pending;
      pending = 1'b0;
      for (int barrier = 0; barrier < BARRIERS; barrier++) begin
        pending |= plan_active[barrier] && !plan_arm_pushed[barrier];
      end
      if (!pending) break;
      @(negedge core_clk);
      void'(traffic_arm());
      if (cycle > stop + 8000) begin
        report_error("random traffic could not arm its barriers");
        break;
      end
    end
    while (background_reading) begin
      @(negedge core_clk);
    end
    traffic_running = 1'b0;
  endtask

  function automatic void make_footprint(input int flits, input int slice_mask = 8'hFF);
    int          slice;
    logic [11:0] addr;
    bit          used [4096];
    for (int index = 0; index < 4096; index++) begin
      used[index] = 1'b0;
    end
    footprint.delete();
    while (footprint.size() < flits) begin
      slice = $urandom_range(0, SLICES - 1);
      if (slice_mask[slice]) begin
        addr = flit_address(slice, $urandom_range(0, 511));
        if (!used[addr]) begin
          used[addr] = 1'b1;
          footprint.push_back(addr);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Sign-off's netlist simulation starts every register at a random value.
  // The top passes the reset to each slice through registers without an
  // asynchronous clear, so a slice's reset input can stand high for its
  // first few edges while the slice's state is still random, and the
  // slice's own assertions, gated by that input, would judge a state that
  // no reset has set (all 24 netlist runs stopped at the first edge in the
  // first full sign-off run of the top). Assertions are therefore held
  // off from power-up until the reset has been low for 14 core cycles.
  task automatic power_on_reset();
    $assertoff;
    #0.3;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    #0.1;
    core_reset_model();
    checking = 1'b1;
    wait_cycles(14);
    $asserton;
    #0.21;
    fabric_rst_n = 1'b1;
    wait_cycles(2);
    #0.33;
    core_rst_n = 1'b1;
    wait_cycles(12);
  endtask

  // Asserted away from either clock's edges
  task automatic core_reset_begin();
    @(posedge core_clk);
    #(core_period_ns * 0.37);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    @(posedge core_clk);
    #(core_period_ns * 0.41);
    core_rst_n = 1'b1;
  endtask

  // Presents a transfer so that the fabric samples its address phase at the given edge after now
  task automatic ahb_at_edge(input int edge_number);
    if (edge_number >= 2) begin
      wait_fabric(edge_number - 2);
    end
    #0.1;
  endtask

  // ==========================================================================
  // Workload run
  // ==========================================================================

  task automatic test_workload();
    logic [11:0] addresses [$];
    logic [255:0] data;
    int           latency;
    int           longest;
    int           first_sequence;
    int           serial;
    longint       tile_cycles;
    int           sequences [$];
    real          same_word_cycles;
    logic [11:0]  same_word;

    watchdog_cycles = 30000;

    // Uncontended loads to every slice and sub-bank pair
    for (int slice = 0; slice < SLICES; slice++) begin
      addresses.push_back(flit_address(slice, 2));
      addresses.push_back(flit_address(slice, 3));
    end
    initialize(addresses, "workload load setup");
    longest = 0;
    foreach (addresses[index]) begin
      load_flit(addresses[index], data, latency);
      wait_cycles(4);
      if (latency < 0) begin
        report_error($sformatf("idle load of 0x%03h got no response", addresses[index]));
      end else if (latency > longest) begin
        longest = latency;
      end
    end
    $display("FIGURE load_cycles %0d", longest);

    // 4 KB tile over the fewest slices that keep one flit a cycle
    addresses.delete();
    for (int index = 0; index < 128; index++) begin
      addresses.push_back(flit_address(index % SLICE_GROUP, 64 + index / SLICE_GROUP));
    end
    foreach (addresses[index]) begin
      void'(push_store(addresses[index], random_flit(OP_FADD)));
    end
    drain("tile setup");
    wait_request(push_arm(0, 4096));
    wait_cycles(4);
    first_sequence = 0;
    foreach (addresses[index]) begin
      serial = push_flit(addresses[index], OP_FADD, 0, random_flit(OP_FADD));
      if (index == 0) first_sequence = serial;
    end
    wait_closed(0, "tile");
    if (lsu_done_total[0] == 1 && net_accept_cycle.exists(first_sequence)) begin
      tile_cycles = lsu_done_cycle[0] - net_accept_cycle[first_sequence];
      $display("FIGURE tile_cycles %0d", tile_cycles);
    end else begin
      report_error("tile did not complete, no tile_cycles figure");
    end
    foreach (addresses[index]) begin
      while (!issue_load(addresses[index])) @(negedge core_clk);
    end
    drain("tile check");

    // Stream to one address
    same_word = flit_address(5, 300);
    store_now(same_word, random_flit(OP_FADD));
    drain("same-word setup");
    wait_request(push_arm(1, 48 * 32));
    for (int index = 0; index < 48; index++) begin
      sequences.push_back(push_flit(same_word, OP_FADD, 1, random_flit(OP_FADD)));
    end
    wait_closed(1, "same-word stream");
    if (net_accept_cycle.exists(sequences[15]) && net_accept_cycle.exists(sequences[47])) begin
      same_word_cycles = real'(net_accept_cycle[sequences[47]] - net_accept_cycle[sequences[15]]) / 32.0;
      $display("FIGURE same_word_cycles %0.2f", same_word_cycles);
    end else begin
      report_error("same-word stream not accepted, no same_word_cycles figure");
    end
    void'(issue_load(same_word));
    drain("same-word check");

    // Sustained mixed traffic over every slice
    make_footprint(96);
    initialize(footprint, "mixed setup");
    traffic_reduce_percent = 75;
    traffic_lsu_percent    = 60;
    traffic_store_percent  = 20;
    traffic_episodes       = 6;
    random_traffic(3000, 1'b1);
    drain("mixed traffic");
    check_registers("workload end");
  endtask

  // ==========================================================================
  // Random runs
  // ==========================================================================

  task automatic test_random(input int seed);
    watchdog_cycles = 30000;
    case (seed)
      1: begin
        traffic_reduce_percent = 65;
        traffic_lsu_percent    = 50;
        traffic_store_percent  = 25;
        traffic_episodes       = 4;
      end
      2: begin
        traffic_reduce_percent = 45;
        traffic_lsu_percent    = 90;
        traffic_store_percent  = 45;
        traffic_episodes       = 5;
      end
      default: begin
        traffic_reduce_percent = $urandom_range(20, 90);
        traffic_lsu_percent    = $urandom_range(20, 95);
        traffic_store_percent  = $urandom_range(5, 60);
        traffic_episodes       = $urandom_range(1, 8);
      end
    endcase
    make_footprint(40);
    initialize(footprint, "random setup");
    random_traffic(5000, 1'b1);
    drain("random traffic");
    $display("random seed %0d: %0d LSU stall cycles", seed, lsu_stall_cycles);
    check_registers("random end");
  endtask

  // ==========================================================================
  // Ordering run
  // ==========================================================================

  function automatic string outcome_name(input int seen);
    case (seen)
      0:       return "reduce applied to the stored value";
      1:       return "stored value final";
      2:       return "store lost";
      default: return "neither";
    endcase
  endfunction

  function automatic string outcome_word(input int seen);
    case (seen)
      0:       return "applied";
      1:       return "final";
      2:       return "lost";
      default: return "neither";
    endcase
  endfunction

  function automatic int store_final_from(input int half);
    return (ECO_REVISION ? STORE_LEADS_LIMIT + 1 : STORE_FINAL_DISTANCE) + half;
  endfunction

  // Distance in the slice from the read of word h to the edge at which the
  // access buffer takes a store, for requests that meet no contention: the
  // reduce is read at k + 4 + h and the store enters the slice at j + 1.
  function automatic int slice_distance(input int serial, input int sequence_number, input int half);
    return int'(lsu_accept_cycle[sequence_number] - net_accept_cycle[serial]) - 3 - half;
  endfunction

  // A store to one half of a flit, taken by the slice 0 to 5 cycles after the
  // reduce read that half, while the reduce is in R, A1, A2, A3, W or done.
  // The base leaves the order to software and the outcome is only reported.
  // The ECO revision must end with the stored value.
  task automatic store_after_reduce();
    logic [11:0]  addr;
    logic [255:0] old_value;
    logic [255:0] stored;
    logic [255:0] operand;
    logic [255:0] data;
    logic [127:0] store_final;
    logic [127:0] store_lost;
    logic [127:0] applied_to_store;
    logic [127:0] other_half;
    logic [127:0] got;
    int           serial;
    int           store_sequence;
    int           half;
    int           distance;
    int           seen;
    int           latency;
    string        outcomes;

    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      half     = subbank % 2;
      outcomes = "";
      for (int target = 0; target <= 5; target++) begin
        addr      = flit_address((subbank + target) % SLICES, 2 * (110 + target) + subbank / 2);
        old_value = random_flit(OP_IADD);
        stored    = random_flit(OP_IADD);
        operand   = random_flit(OP_IADD) | fill_elements(32'd1);
        store_now(addr, old_value);
        drain("store after reduce setup");
        wait_request(push_arm(12, 32));
        serial         = push_flit(addr, OP_IADD, 12, operand, cycle + 16);
        store_sequence = push_store(addr, stored, 2'(1 << half), cycle + 16 + 3 + half + target);
        wait_closed(12, "store after reduce");
        drain("store after reduce");
        distance = slice_distance(serial, store_sequence, half);
        if (distance != target) begin
          report_error($sformatf("store after reduce, sub-bank %0d: store taken at distance %0d, not %0d",
                                 subbank, distance, target));
        end

        store_final      = stored[half*128 +: 128];
        store_lost       = reduce_word(OP_IADD, old_value[half*128 +: 128], operand[half*128 +: 128]);
        applied_to_store = reduce_word(OP_IADD, stored[half*128 +: 128], operand[half*128 +: 128]);
        other_half       = reduce_word(OP_IADD, old_value[(1-half)*128 +: 128], operand[(1-half)*128 +: 128]);
        load_flit(addr, data, latency);
        got  = data[half*128 +: 128];
        seen = (got === applied_to_store) ? 0 : (got === store_final) ? 1 : (got === store_lost) ? 2 : -1;
        outcomes = {outcomes, $sformatf(" %0d %s,", distance, outcome_word(seen))};
        if (latency < 0) begin
          report_error($sformatf("store after reduce: load of 0x%03h got no response", addr));
        end else if (ECO_REVISION && got !== store_final) begin
          report_error($sformatf("store after reduce, sub-bank %0d, distance %0d: word is %032h (%s), stored %032h",
                                 subbank, distance, got, outcome_name(seen), store_final));
        end else if (seen < 0) begin
          report_error($sformatf("store after reduce, sub-bank %0d, distance %0d: word is %032h, expected %032h, %032h or %032h",
                                 subbank, distance, got, store_final, store_lost, applied_to_store));
        end
        if (latency >= 0 && data[(1-half)*128 +: 128] !== other_half) begin
          report_error($sformatf("store after reduce, sub-bank %0d, distance %0d: unstored half is %032h, expected %032h",
                                 subbank, distance, data[(1-half)*128 +: 128], other_half));
        end
      end
      $display("ordering: store after reduce, sub-bank %0d, outcome by distance:%s", subbank, outcomes.substr(0, outcomes.len() - 2));
    end
  endtask

  // A store that shares only its sub-bank and the low four row bits with a
  // reduce in flight. The ECO revision may hold it, and a load behind it
  // then returns later, but both words keep their own values.
  task automatic store_beside_reduce();
    logic [11:0]  reduce_addr;
    logic [11:0]  store_addr;
    logic [255:0] old_value;
    logic [255:0] stored;
    logic [255:0] operand;
    logic [255:0] data;
    int           serial;
    int           store_sequence;
    int           half;
    int           latency;
    string        delays;

    delays = "";
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      half        = subbank % 2;
      reduce_addr = flit_address(subbank, 2 * 120 + subbank / 2);
      store_addr  = reduce_addr ^ 12'h100;
      old_value   = random_flit(OP_IADD);
      stored      = random_flit(OP_IADD);
      operand     = random_flit(OP_IADD) | fill_elements(32'd1);
      store_now(reduce_addr, old_value);
      store_now(store_addr, old_value);
      drain("store beside reduce setup");
      wait_request(push_arm(12, 32));
      serial         = push_flit(reduce_addr, OP_IADD, 12, operand, cycle + 16);
      store_sequence = push_store(store_addr, stored, 2'b11, cycle + 16 + 3 + half);
      load_flit(store_addr, data, latency, cycle + 16 + 4 + half);
      if (latency < 0 || data !== stored) begin
        report_error($sformatf("store beside reduce, sub-bank %0d: load of 0x%03h got %064h (latency %0d), stored %064h",
                               subbank, store_addr, data, latency, stored));
      end else if (latency > LOAD_LATENCY + WRITE_WAIT_LIMIT) begin
        report_error($sformatf("store beside reduce, sub-bank %0d: load behind the store took %0d cycles, limit %0d",
                               subbank, latency, LOAD_LATENCY + WRITE_WAIT_LIMIT));
      end
      delays = {delays, $sformatf(" %0d", latency - LOAD_LATENCY)};
      wait_closed(12, "store beside reduce");
      drain("store beside reduce");
      load_expect(reduce_addr, {reduce_word(OP_IADD, old_value[255:128], operand[255:128]),
                                reduce_word(OP_IADD, old_value[127:0], operand[127:0])},
                  $sformatf("store beside reduce, sub-bank %0d, reduced word", subbank));
      if (slice_distance(serial, store_sequence, half) != 0) begin
        report_error($sformatf("store beside reduce, sub-bank %0d: store taken at distance %0d, not 0",
                               subbank, slice_distance(serial, store_sequence, half)));
      end
    end
    $display("ordering: store beside a reduce, extra load cycles by sub-bank:%s", delays);
  endtask

  task automatic test_ordering();
    logic [11:0]  addr;
    logic [11:0]  addresses [$];
    logic [255:0] stored;
    logic [255:0] old_value;
    logic [255:0] operand;
    logic [255:0] flit;
    logic [127:0] store_then_reduce;
    logic [127:0] reduce_then_store;
    logic [127:0] store_lost;
    int           serial;
    int           store_sequence;
    longint       distance;
    int           distances [$];
    int           outcome [2];

    watchdog_cycles = 40000;

    // Same-word reduces in acceptance order. Large and small magnitudes
    // alternate, so any other order rounds differently.
    addr = flit_address(4, 10);
    store_now(addr, '0);
    drain("order setup");
    void'(push_arm(2, 16 * 32));
    for (int index = 0; index < 16; index++) begin
      for (int element = 0; element < 8; element++) begin
        if ((index + element) % 2 == 0) begin
          flit[element*32 +: 32] = {1'($urandom_range(0, 1)), 8'($urandom_range(150, 156)), 23'($urandom())};
        end else begin
          flit[element*32 +: 32] = {1'b0, 8'($urandom_range(124, 130)), 23'($urandom())};
        end
      end
      void'(push_flit(addr, OP_FADD, 2, flit));
    end
    wait_closed(2, "same-word order");
    void'(issue_load(addr));

    // Mixed opcodes on one word
    addr = flit_address(6, 11);
    store_now(addr, random_flit(OP_IADD));
    void'(push_arm(3, 12 * 32));
    for (int index = 0; index < 12; index++) begin
      logic [2:0] opcode;
      opcode = 3'(index % 5);
      void'(push_flit(addr, opcode, 3, random_flit(opcode)));
    end
    wait_closed(3, "mixed-opcode order");
    void'(issue_load(addr));
    drain("same-word checks");

    // Load against an unfinished reduce
    addresses.delete();
    for (int offset = 0; offset < 12; offset++) begin
      addresses.push_back(flit_address(offset % SLICES, 20 + offset));
    end
    initialize(addresses, "load-reduce setup");
    foreach (addresses[offset]) begin
      void'(push_arm(4, 32));
      serial = push_flit(addresses[offset], OP_IADD, 4, random_flit(OP_IADD));
      wait_flit(serial);
      void'(push_request(KIND_LOAD, addresses[offset], 2'b11, allocate_tag(), '0, net_accept_cycle[serial] + offset));
      wait_closed(4, "load against reduce");
      void'(issue_load(addresses[offset]));
      drain("load against reduce");
    end

    // Store and reduce to one word at every distance, both ports idle
    distances = '{-12, -6, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 20};
    foreach (distances[index]) begin
      addr      = flit_address(index % SLICES, 40 + index);
      old_value = random_flit(OP_FADD);
      stored    = random_flit(OP_FADD);
      operand   = random_flit(OP_FADD);
      store_now(addr, old_value);
      drain("store-reduce setup");
      wait_request(push_arm(5, 32));
      serial         = push_flit(addr, OP_FADD, 5, operand, cycle + 16);
      store_sequence = push_store(addr, stored, 2'b11, cycle + 16 + distances[index]);
      wait_closed(5, "store and reduce");
      drain("store and reduce");
      distance = lsu_accept_cycle[store_sequence] - net_accept_cycle[serial];
      for (int half = 0; half < 2; half++) begin
        store_then_reduce = reduce_word(OP_FADD, stored[half*128 +: 128], operand[half*128 +: 128]);
        reduce_then_store = stored[half*128 +: 128];
        store_lost        = reduce_word(OP_FADD, old_value[half*128 +: 128], operand[half*128 +: 128]);
        if (distance <= STORE_LEADS_LIMIT + half) begin
          load_expect_any(addr, half, store_then_reduce, store_then_reduce, store_then_reduce,
                          $sformatf("store %0d cycles after the reduce", distance), outcome[half]);
        end else if (distance >= store_final_from(half)) begin
          load_expect_any(addr, half, reduce_then_store, reduce_then_store, reduce_then_store,
                          $sformatf("store %0d cycles after the reduce", distance), outcome[half]);
        end else begin
          load_expect_any(addr, half, store_then_reduce, reduce_then_store, store_lost,
                          $sformatf("store %0d cycles after the reduce", distance), outcome[half]);
          $display("ordering: store %0d cycles after the reduce, half %0d: %s", distance, half,
                   outcome_name(outcome[half]));
        end
      end
    end

    store_after_reduce();
    store_beside_reduce();

    // Arm and applied words in either order
    addresses.delete();
    for (int index = 0; index < 6; index++) begin
      addresses.push_back(flit_address(index, 80));
    end
    initialize(addresses, "arm order setup");
    void'(push_arm(7, 64));
    void'(push_flit(addresses[0], OP_IADD, 7, random_flit(OP_IADD)));
    void'(push_flit(addresses[1], OP_IADD, 7, random_flit(OP_IADD)));
    wait_closed(7, "arm before words");
    wait_flit(push_flit(addresses[2], OP_IADD, 8, random_flit(OP_IADD)));
    wait_flit(push_flit(addresses[3], OP_IADD, 8, random_flit(OP_IADD)));
    wait_cycles(30);
    void'(push_arm(8, 64));
    wait_closed(8, "arm after words");
    wait_flit(push_flit(addresses[4], OP_IADD, 9, random_flit(OP_IADD)));
    wait_cycles(20);
    void'(push_arm(9, 64));
    wait_cycles(10);
    void'(push_flit(addresses[5], OP_IADD, 9, random_flit(OP_IADD)));
    wait_closed(9, "arm between words");
    foreach (addresses[index]) begin
      void'(issue_load(addresses[index]));
    end
    drain("arm order");

    // Loads presented in the cycle after lsu_done see the final values
    addresses.delete();
    for (int index = 0; index < 16; index++) begin
      addresses.push_back(flit_address(index % SLICES, 90 + index / SLICES));
    end
    initialize(addresses, "completion setup");
    for (int last = 0; last < SLICES; last++) begin
      void'(push_arm(10, 8 * 32));
      for (int index = 0; index < 8; index++) begin
        addr = addresses[(last + 1 + index) % SLICES + 8 * (index % 2)];
        void'(push_flit(addr, OP_FADD, 10, random_flit(OP_FADD)));
        done_loads[10].push_front(addr);
      end
      wait_closed(10, "completion before load");
      drain("completion before load");
    end

    // Merge order across an idle cycle
    // Slice 5 answers twice, and slice 3 once in between, after which the
    // merge idles. The merge must still take slice 5 ahead of slice 1 when
    // both land together, so the second response of slice 5 leaves at the
    // same edge wherever the load to slice 1 falls.
    begin : merge_order
      longint start;
      longint answer;
      longint first_answer;
      int     shortest;
      int     longest;
      int     planned;
      bit     slice1_waited;
      addresses.delete();
      addresses.push_back(flit_address(5, 440));
      addresses.push_back(flit_address(5, 442));
      addresses.push_back(flit_address(3, 440));
      addresses.push_back(flit_address(1, 440));
      initialize(addresses, "merge order setup");
      first_answer  = -1;
      slice1_waited = 1'b0;
      for (int offset = 3; offset <= 8; offset++) begin
        int serials [4];
        wait_cycles(20);
        start = cycle + 2;
        for (int index = 0; index < 4; index++) begin
          planned = (index == 3) ? offset : index;
          claim_tag(40 + index);
          serials[index] = push_request(KIND_LOAD, addresses[index], 2'b11, 40 + index, '0, start + planned);
        end
        wait_tags(40, 4, "merge order", shortest, longest);
        for (int index = 0; index < 4; index++) begin
          planned = (index == 3) ? offset : index;
          if (lsu_accept_cycle[serials[index]] != start + planned) begin
            report_error($sformatf("merge order: load %0d accepted at cycle %0d, planned %0d",
                                   index, lsu_accept_cycle[serials[index]], start + planned));
          end
        end
        answer = tag_accept_cycle[41] + tag_latency[41] - tag_accept_cycle[40];
        if (first_answer < 0) begin
          first_answer = answer;
        end else if (answer != first_answer) begin
          report_error($sformatf("merge order: slice 5 answered at edge %0d with the slice 1 load at offset %0d, and at %0d before",
                                 answer, offset, first_answer));
        end
        slice1_waited |= tag_latency[43] > LOAD_LATENCY;
      end
      if (!slice1_waited) begin
        report_error("merge order: the slice 1 response never met slice 5 at the merge");
      end
    end

    check_registers("ordering end");
  endtask

  // ==========================================================================
  // Hazard run
  // ==========================================================================

  task automatic test_hazards();
    logic [11:0]  addresses [$];
    logic [11:0]  word_addr;
    logic [11:0]  stream [$];
    logic [255:0] data;
    int           latency;
    int           slice;
    int           store_sequence;
    int           loads_ahead;
    logic [255:0] stored;
    logic [255:0] operand;
    int           shortest;
    int           longest;
    int           burst_serials [BURST_LOADS];
    longint       accepted;
    longint       answered;

    watchdog_cycles = 40000;

    // D1. A store waits behind loads that wait for response credits, and a
    // reduce to its word queues behind it. The reduce must apply to the stored value.
    for (int trial = 0; trial < 16; trial++) begin
      slice       = (3 + trial) % SLICES;
      loads_ahead = 2 + trial % 7;
      word_addr   = flit_address(slice, 2 * trial + 100);
      addresses.delete();
      addresses.push_back(word_addr);
      for (int other = 0; other < SLICES; other++) begin
        addresses.push_back(flit_address(other, 140 + trial % 4));
      end
      initialize(addresses, "D1 setup");

      // Same-pair reduces keep the slice's sub-banks busy in odd trials
      if (trial % 2 == 1) begin
        void'(push_arm(11, 6 * 32));
        for (int index = 0; index < 6; index++) begin
          void'(push_flit(flit_address(slice, 2 * index + 160), OP_IADD, 11, random_flit(OP_IADD)));
        end
      end
      for (int round = 0; round < 2; round++) begin
        for (int other = 0; other < SLICES; other++) begin
          void'(issue_load(flit_address(other, 140 + trial % 4)));
        end
      end
      for (int index = 0; index < loads_ahead; index++) begin
        void'(issue_load(flit_address(slice, 140 + trial % 4)));
      end
      stored         = random_flit(OP_FADD);
      operand        = random_flit(OP_FADD);
      store_sequence = push_store(word_addr, stored);
      for (int index = 0; index < 4; index++) begin
        void'(issue_load(flit_address((slice + 1 + index) % SLICES, 140 + trial % 4)));
      end
      wait_request(store_sequence);
      void'(push_arm(12, 32));
      void'(push_flit(word_addr, OP_FADD, 12, operand, lsu_accept_cycle[store_sequence] + 2 + trial % 8));
      drain("D1");
      load_expect(word_addr, {reduce_word(OP_FADD, stored[255:128], operand[255:128]),
                              reduce_word(OP_FADD, stored[127:0], operand[127:0])},
                  $sformatf("D1 trial %0d, reduce after a store behind %0d loads", trial, loads_ahead));
      if (trial == 15) begin
        $display("hazards D1: %0d LSU stall cycles over the trials", lsu_stall_cycles);
      end
    end

    // D2, two-word loads to the pair that a reduce stream keeps busy
    for (int pair = 0; pair < 2; pair++) begin
      slice = 5 - pair;
      addresses.delete();
      stream.delete();
      for (int index = 0; index < 64; index++) begin
        stream.push_back(flit_address(slice, 2 * index + pair));
      end
      for (int index = 0; index < 8; index++) begin
        addresses.push_back(flit_address(slice, 2 * index + 300 + pair));
      end
      initialize(addresses, "D2 setup");
      initialize(stream, "D2 stream setup");
      void'(push_arm(13, 64 * 32));
      foreach (stream[index]) begin
        void'(push_flit(stream[index], OP_IADD, 13, random_flit(OP_IADD)));
      end
      wait_cycles(12);
      longest = 0;
      foreach (addresses[index]) begin
        load_flit(addresses[index], data, latency);
        if (latency < 0 || latency > LOAD_LIMIT_UNDER_STREAM) begin
          report_error($sformatf("D2: load of 0x%03h under a reduce stream took %0d cycles, limit %0d",
                                 addresses[index], latency, LOAD_LIMIT_UNDER_STREAM));
        end
        if (latency > longest) longest = latency;
        wait_cycles(3);
      end
      if (net_queue.size() == 0) begin
        report_note("D2: the reduce stream ended before the last load, so it may not have saturated the slice");
      end
      $display("hazards D2: longest load under the stream on sub-bank pair %0d: %0d cycles", pair, longest);
      wait_closed(13, "D2");
      drain("D2");
    end

    // D3, responses of several slices meeting at the merge
    addresses.delete();
    for (int index = 0; index < 32; index++) begin
      addresses.push_back(flit_address(index % SLICES, 400 + index / SLICES));
    end
    initialize(addresses, "D3 setup");
    for (int trial = 0; trial < 24; trial++) begin
      void'(push_arm(14, 8 * 32));
      for (int index = 0; index < 8; index++) begin
        void'(push_flit(flit_address(index % 2, 2 * index + 420), OP_IADD, 14, random_flit(OP_IADD)));
      end
      wait_cycles(trial % 6);
      for (int index = 0; index < 20; index++) begin
        while (!issue_load(addresses[$urandom_range(0, addresses.size() - 1)])) @(negedge core_clk);
      end
      wait_closed(14, "D3");
    end
    for (int index = 0; index < 3 * TAGS; index++) begin
      while (!issue_load(addresses[$urandom_range(0, addresses.size() - 1)])) @(negedge core_clk);
    end
    drain("D3");

    // Load burst to one idle slice, on every slice
    for (int target = 0; target < SLICES; target++) begin
      addresses.delete();
      for (int index = 0; index < BURST_LOADS; index++) begin
        addresses.push_back(flit_address(target, 2 * index + 40));
      end
      initialize(addresses, "burst setup");
      wait_cycles(20);
      for (int index = 0; index < BURST_LOADS; index++) begin
        claim_tag(20 + index);
        burst_serials[index] = push_request(KIND_LOAD, addresses[index], 2'b11, 20 + index, '0);
      end
      wait_tags(20, BURST_LOADS, "load burst", shortest, longest);
      for (int index = 0; index < BURST_LOADS; index++) begin
        accepted = lsu_accept_cycle[burst_serials[index]] - lsu_accept_cycle[burst_serials[0]];
        answered = tag_accept_cycle[20 + index] + tag_latency[20 + index] - lsu_accept_cycle[burst_serials[0]];
        if (accepted > BURST_ACCEPT_LIMIT[index]) begin
          report_error($sformatf("load burst to slice %0d: load %0d accepted at edge %0d, limit %0d",
                                 target, index, accepted, BURST_ACCEPT_LIMIT[index]));
        end
        if (answered > LOAD_LATENCY + 4 * index) begin
          report_error($sformatf("load burst to slice %0d: response %0d at edge %0d, limit %0d",
                                 target, index, answered, LOAD_LATENCY + 4 * index));
        end
      end
    end

    // Words one row bit apart
    // Reduces alternate between two words of one sub-bank whose rows differ
    // in a single bit, so that neither the hazard compare nor a faulty SRAM
    // address bit can merge them unseen.
    for (int row_bit = 0; row_bit < ROW_BITS; row_bit++) begin
      addresses.delete();
      for (int other = 0; other < SLICES; other++) begin
        for (int pair = 0; pair < 2; pair++) begin
          addresses.push_back(flit_address(other, pair));
          addresses.push_back(flit_address(other, pair + (2 << row_bit)));
        end
      end
      initialize(addresses, "row bit setup");
      void'(push_arm(15, 32 * addresses.size()));
      foreach (addresses[index]) begin
        void'(push_flit(addresses[index], OP_IADD, 15, random_flit(OP_IADD)));
      end
      wait_closed(15, $sformatf("row bit %0d", row_bit));
      foreach (addresses[index]) begin
        while (!issue_load(addresses[index])) @(negedge core_clk);
      end
      drain($sformatf("row bit %0d loads", row_bit));
    end
    check_registers("hazards end");
  endtask

  // ==========================================================================
  // Barrier run
  // ==========================================================================

  task automatic test_barriers();
    logic [11:0] addresses [$];
    int          serial;

    watchdog_cycles = 30000;
    for (int index = 0; index < 16; index++) begin
      addresses.push_back(flit_address(index % SLICES, 30 + index / SLICES));
    end
    initialize(addresses, "barrier setup");

    // D4, words applied before the arm
    wait_flit(push_flit(addresses[0], OP_IADD, 3, random_flit(OP_IADD)));
    wait_flit(push_flit(addresses[1], OP_IADD, 3, random_flit(OP_IADD)));
    wait_cycles(30);
    ahb_expect(REG_COUNT + 12'(4 * 3), count_register(-64), "count before the arm");
    void'(push_arm(3, 64));
    wait_closed(3, "arm after words");

    // D4 at tile size, with the arm after 38 of 128 flits
    for (int index = 0; index < 128; index++) begin
      serial = push_flit(flit_address(index % SLICE_GROUP, 200 + index / SLICE_GROUP), OP_IADD, 4, random_flit(OP_IADD));
      if (index == 37) begin
        wait_flit(serial);
        void'(push_arm(4, 4096));
      end
    end
    wait_closed(4, "tile armed late");
    drain("tile armed late");

    // Two completions in one cycle, from an arm swept across an applied word
    for (int offset = -2; offset < 12; offset++) begin
      wait_flit(push_flit(addresses[2 + offset % 8], OP_IADD, 6, random_flit(OP_IADD)));
      void'(push_arm(7, 32));
      wait_cycles(30);
      serial = push_flit(addresses[3 + (offset + 2) % 8], OP_IADD, 7, random_flit(OP_IADD));
      wait_flit(serial);
      void'(push_arm(6, 32, net_accept_cycle[serial] + offset));
      wait_closed(6, "same-cycle completions");
      wait_closed(7, "same-cycle completions");
      drain("same-cycle completions");
    end

    // Arm of 0 on a zero barrier, twice
    for (int round = 0; round < 2; round++) begin
      void'(push_arm(8, 0));
      wait_closed(8, "arm of zero");
    end

    // Arm while armed
    void'(push_arm(9, 64));
    void'(push_arm(9, 32));
    drain("arm while armed");
    ahb_expect(REG_COUNT + 12'(4 * 9), count_register(96), "count after two arms");
    ahb_expect(REG_STATUS, 32'h0000_0200, "armed flag after two arms");
    void'(push_flit(addresses[4], OP_IADD, 9, random_flit(OP_IADD)));
    void'(push_flit(addresses[5], OP_IADD, 9, random_flit(OP_IADD)));
    wait_cycles(60);
    if (lsu_done_total[9] != 0 || net_done_total[9] != 0) begin
      report_error("barrier 9 completed after 64 of 96 armed bytes");
    end
    void'(push_flit(addresses[6], OP_IADD, 9, random_flit(OP_IADD)));
    wait_closed(9, "arm while armed");

    // Every barrier at once
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      void'(push_arm(barrier, 32));
    end
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      void'(push_flit(addresses[barrier], OP_IADD, BARRIERS - 1 - barrier, random_flit(OP_IADD)));
    end
    foreach (addresses[index]) begin
      void'(issue_load(addresses[index]));
    end
    drain("every barrier");
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      if (lsu_done_total[barrier] != net_done_total[barrier]) begin
        report_error($sformatf("barrier %0d posted %0d lsu_done and %0d net_out_done", barrier, lsu_done_total[barrier], net_done_total[barrier]));
      end
    end
    check_registers("barriers end");
  endtask

  // ==========================================================================
  // Core reset run
  // ==========================================================================

  task automatic test_reset_core();
    logic [11:0]  kept [$];
    logic [11:0]  busy [$];
    int           serial;
    int           load_tag;
    int           load_sequence;
    logic [255:0] operand;
    logic [11:0]  after_flit;
    logic [11:0]  after_load;

    watchdog_cycles = 20000;
    for (int index = 0; index < 16; index++) begin
      kept.push_back(flit_address(index % SLICES, 50 + index / SLICES));
      busy.push_back(flit_address(index % SLICES, 60 + index / SLICES));
    end
    initialize(kept, "reset setup");
    initialize(busy, "reset setup");

    // State that the reset must clear
    void'(push_request(2'd3, kept[0], 2'b11, 0, '1));
    void'(push_arm(5, 64));
    drain("reset state");
    ahb_expect(REG_ERROR, 32'h2, "error before reset");

    // Both ports busy
    footprint = busy;
    traffic_reduce_percent = 90;
    traffic_lsu_percent    = 90;
    traffic_store_percent  = 30;
    traffic_episodes       = 6;
    fork
      random_traffic(120, 1'b0);
    join_none
    for (int index = 0; index < 60; index++) begin
      @(negedge core_clk);
      if (index % 3 == 0) begin
        void'(issue_load(kept[$urandom_range(0, kept.size() - 1)]));
      end
    end
    traffic_abort = 1'b1;
    core_reset_begin();
    while (traffic_running) begin
      @(negedge core_clk);
    end
    wait_cycles(2);
    driver_flush();
    traffic_abort = 1'b0;

    // Transfers offered through the reset, to be taken in the first ready cycle
    after_flit = kept[3];
    after_load = kept[6];
    operand    = random_flit(OP_IADD);
    serial   = push_flit(after_flit, OP_IADD, 7, operand);
    load_tag   = allocate_tag();
    tag_waited[load_tag] = 1'b1;
    load_sequence = push_request(KIND_LOAD, after_load, 2'b11, load_tag, '0);

    // Register port during the reset
    wait_fabric(6);
    ahb_expect_response(1'b0, REG_STATUS, 3'd2, RESP_ERROR, "STATUS during core reset");
    ahb_expect(REG_ID, ID_VALUE, "ID during core reset");
    ahb_expect_response(1'b0, REG_COUNT + 12'(4 * 5), 3'd2, RESP_ERROR, "COUNT during core reset");
    ahb_expect_response(1'b1, REG_ERROR, 3'd2, RESP_ERROR, "ERROR write during core reset");
    ahb_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG during core reset");
    wait_cycles(20);
    core_reset_end();

    // First core-register access as the reset ends at the port
    ahb_at_edge(AHB_CORE_RELEASE_CYCLES);
    ahb_expect(REG_ERROR, 32'h0, "first ERROR read after core reset");

    wait_flit(serial);
    wait_request(load_sequence);
    if (net_accept_cycle.exists(serial) && net_accept_cycle[serial] != net_first_ready_cycle) begin
      report_error($sformatf("flit offered through the reset accepted at cycle %0d, net_in_ready first high at %0d",
                             net_accept_cycle[serial], net_first_ready_cycle));
    end
    if (lsu_accept_cycle.exists(load_sequence) && lsu_accept_cycle[load_sequence] != lsu_first_ready_cycle) begin
      report_error($sformatf("load offered through the reset accepted at cycle %0d, lsu_req_ready first high at %0d",
                             lsu_accept_cycle[load_sequence], lsu_first_ready_cycle));
    end
    while (tag_state[load_tag] != TAG_DONE) @(negedge core_clk);
    if (tag_dropped[load_tag]) begin
      report_error("load accepted in the first ready cycle after reset got no response");
    end
    tag_waited[load_tag] = 1'b0;
    tag_state[load_tag]  = TAG_FREE;

    // The flit taken after the reset counts against a clean barrier
    void'(push_arm(7, 32));
    wait_closed(7, "flit after reset");
    void'(push_arm(5, 32));
    void'(push_flit(kept[9], OP_IADD, 5, random_flit(OP_IADD)));
    wait_closed(5, "barrier cleared by reset");
    drain("after core reset");

    // Old words kept, busy words rewritten and reduced
    foreach (kept[index]) begin
      void'(issue_load(kept[index]));
    end
    initialize(busy, "rewrite after reset");
    void'(push_arm(2, 16 * 32));
    foreach (busy[index]) begin
      void'(push_flit(busy[index], OP_FADD, 2, random_flit(OP_FADD)));
      done_loads[2].push_back(busy[index]);
    end
    wait_closed(2, "reduces after reset");
    drain("after core reset");
    check_registers("after core reset");

    core_reset_trials(kept, busy);
    core_reset_not_accepted();

    // Scan test mode takes the reset ports past the synchronizers
    test_mode = 1'b1;
    core_reset_begin();
    wait_cycles(3);
    driver_flush();
    core_reset_end();
    wait_cycles(READY_AFTER_RESET_LIMIT + 2);
    #0.9;
    fabric_rst_n = 1'b0;
    wait_fabric(3);
    #0.5;
    fabric_rst_n = 1'b1;
    ahb_at_edge(AHB_FABRIC_RELEASE_CYCLES);
    ahb_expect(REG_APPLIED, 32'h0, "APPLIED after resets in test mode");
    foreach (kept[index]) begin
      void'(issue_load(kept[index]));
    end
    void'(push_arm(3, 8 * 32));
    for (int index = 0; index < 8; index++) begin
      void'(push_flit(kept[index], OP_IADD, 3, random_flit(OP_IADD)));
      done_loads[3].push_back(kept[index]);
    end
    wait_closed(3, "reduces in test mode");
    drain("test mode");
    test_mode = 1'b0;
    check_registers("reset_core end");
  endtask

  // Core resets at several offsets in the cycle and of several lengths, with
  // reduces and stores in flight, each followed by a store and a load of its
  // flit in the first cycles that lsu_req_ready is high. The network is paced
  // by its credits throughout.
  task automatic core_reset_trials(input logic [11:0] kept [$], input logic [11:0] busy [$]);
    real          fall_phase [6] = '{0.03, 0.5, 0.97, 0.21, 0.74, 0.37};
    real          pulse      [6] = '{0.4, 1.0, 2.6, 5.0, 0.8, 12.0};
    logic [11:0]  recent [$];
    logic [11:0]  after_store;
    logic [255:0] stored;
    int           store_sequence;
    int           load_sequence;
    int           load_tag;

    for (int index = 0; index < SLICES; index++) begin
      recent.push_back(flit_address(index, 80));
    end
    network_paced = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin

      // Words stored and reduced to completion, which the reset must not touch
      initialize(recent, "trial setup");
      void'(push_arm(4, SLICES * 32));
      foreach (recent[index]) begin
        void'(push_flit(recent[index], OP_IADD, 4, random_flit(OP_IADD)));
      end
      wait_closed(4, "trial reduces");
      drain("trial reduces");

      // Reduces in flight, and stores and loads in every other trial. The
      // trials without LSU traffic aim at one slice, so the ingress buffer
      // is full when the reset comes.
      footprint = busy;
      if (trial % 2 == 0) begin
        footprint = '{busy[0], busy[SLICES]};
      end
      traffic_reduce_percent = 90;
      traffic_lsu_percent    = (trial % 2 == 0) ? 0 : 90;
      traffic_store_percent  = 40;
      traffic_episodes       = 4;
      fork
        random_traffic(300, 1'b0);
      join_none
      wait_cycles(9 + 4 * trial);
      traffic_abort = 1'b1;
      while (traffic_running) begin
        @(negedge core_clk);
      end

      @(posedge core_clk);
      #(core_period_ns * fall_phase[trial]);
      core_rst_n = 1'b0;
      driver_flush();
      traffic_abort = 1'b0;

      // Offered through the reset
      stored               = random_flit(OP_IADD);
      after_store          = flit_address(trial, 90);
      store_sequence       = push_store(after_store, stored);
      load_tag             = allocate_tag();
      tag_waited[load_tag] = 1'b1;
      load_sequence        = push_request(KIND_LOAD, after_store, 2'b11, load_tag, '0);
      #(core_period_ns * pulse[trial]);
      core_rst_n = 1'b1;

      wait_request(store_sequence);
      wait_request(load_sequence);
      if (!lsu_accept_cycle.exists(store_sequence) || lsu_accept_cycle[store_sequence] != lsu_first_ready_cycle) begin
        report_error($sformatf("trial %0d: store offered through the reset not taken in the first ready cycle", trial));
      end
      while (tag_state[load_tag] != TAG_DONE) @(negedge core_clk);
      if (tag_dropped[load_tag] || tag_data[load_tag] !== stored) begin
        report_error($sformatf("trial %0d: load after the reset did not return the store taken before it", trial));
      end
      tag_waited[load_tag] = 1'b0;
      tag_state[load_tag]  = TAG_FREE;
      drain("after trial reset");
      if (network_credits != INGRESS_DEPTH) begin
        report_error($sformatf("trial %0d: network holds %0d credits after the reset, expected %0d", trial,
                               network_credits, INGRESS_DEPTH));
      end

      // Words outside the traffic keep their values
      foreach (recent[index]) begin
        void'(issue_load(recent[index]));
      end
      foreach (kept[index]) begin
        void'(issue_load(kept[index]));
      end
      drain("bystanders after trial reset");
    end
    network_paced = 1'b0;
  endtask

  // A store and a flit offered while the ports are closing, and withdrawn
  // during the reset as by a sender reset with the engine. Neither was
  // accepted, so the loads after the reset must return the old words.
  task automatic core_reset_not_accepted();
    real          fall_phase [5] = '{0.03, 0.26, 0.5, 0.74, 0.97};
    real          pulse      [3] = '{0.6, 2.5, 7.0};
    logic [11:0]  store_addr;
    logic [11:0]  flit_addr;
    logic [255:0] store_before;
    logic [255:0] flit_before;
    int           trial;
    string        label;

    network_paced = 1'b0;
    for (int first_edge = 1; first_edge <= 3; first_edge++) begin
      for (int phase = 0; phase < 5; phase++) begin
        trial      = 5 * (first_edge - 1) + phase;
        store_addr = flit_address(trial % SLICES, 100 + trial);
        flit_addr  = flit_address((trial + 3) % SLICES, 120 + trial);
        label      = $sformatf("core_rst_n fell at %.2f of a cycle, offered from edge %0d", fall_phase[phase], first_edge);

        // Known words
        store_before = random_flit(OP_IADD);
        flit_before  = random_flit(OP_IADD);
        void'(push_store(store_addr, store_before));
        void'(push_store(flit_addr, flit_before));
        drain("closed port setup");

        // Offers sampled first at the given edge after the fall
        @(negedge core_clk);
        if (first_edge == 1) begin
          void'(push_store(store_addr, ~store_before));
          void'(push_flit(flit_addr, OP_IADD, 9, random_flit(OP_IADD)));
        end
        @(posedge core_clk);
        #(core_period_ns * fall_phase[phase]);
        core_rst_n = 1'b0;
        fork
          begin
            #(core_period_ns * pulse[trial % 3]);
            core_rst_n = 1'b1;
          end
        join_none
        if (first_edge == 2) begin
          void'(push_store(store_addr, ~store_before));
          void'(push_flit(flit_addr, OP_IADD, 9, random_flit(OP_IADD)));
        end

        // Withdrawn after edge 5, before ready can return
        for (int edge_number = 1; edge_number <= 4; edge_number++) begin
          @(posedge core_clk);
          if (edge_number == 1 && first_edge == 3) begin
            #0.1;
            void'(push_store(store_addr, ~store_before));
            void'(push_flit(flit_addr, OP_IADD, 9, random_flit(OP_IADD)));
          end
        end
        @(negedge core_clk);
        driver_flush();
        wait (core_rst_n);
        while (!lsu_ready_seen || !net_ready_seen) begin
          @(negedge core_clk);
        end

        load_expect(store_addr, store_before, {label, ", store"});
        load_expect(flit_addr, flit_before, {label, ", flit"});
        drain("after closed port reset");
      end
    end
  endtask

  // ==========================================================================
  // Fabric reset run
  // ==========================================================================

  task automatic test_reset_fabric();
    logic [11:0] addresses [$];
    int          id;
    logic [31:0] data;
    int          resp;

    watchdog_cycles = 20000;
    for (int index = 0; index < 8; index++) begin
      addresses.push_back(flit_address(index, 70));
    end
    initialize(addresses, "fabric reset setup");

    // Two barriers hold distinct counts for the reads
    void'(push_arm(9, 9 * 32));
    void'(push_arm(10, 2 * 32));
    drain("fabric reset setup");

    make_footprint(32);
    initialize(footprint, "fabric reset traffic setup");
    traffic_reduce_percent = 70;
    traffic_lsu_percent    = 60;
    traffic_store_percent  = 20;
    traffic_episodes       = 4;
    for (int barrier = 9; barrier <= 10; barrier++) begin
      plan_active[barrier]     = 1'b1;
      plan_flits[barrier]      = 0;
      plan_pushed[barrier]     = 0;
      plan_arm_pushed[barrier] = 1'b1;
    end
    fork
      random_traffic(900, 1'b0);
    join_none

    for (int trial = 0; trial < 6; trial++) begin
      wait_cycles(20);

      // Reset in the middle of a crossing
      id = ahb_push(1'b0, REG_COUNT + 12'(4 * 10), 3'd2, HTRANS_NONSEQ, '0);
      while (!(ahb_data_busy && ahb_data_item.id == id)) @(posedge fabric_clk);
      wait_fabric(trial % 3);
      #(0.4 + 0.3 * (trial % 2));
      fabric_rst_n = 1'b0;
      wait_fabric(4);
      #0.7;
      fabric_rst_n = 1'b1;
      ahb_wait(id, data, resp);
      if (resp == RESP_ERROR) begin
        report_error("fabric reset: transfer in flight ended with ERROR");
      end

      // First access after the reset ends
      ahb_at_edge(AHB_FABRIC_RELEASE_CYCLES);
      ahb_expect(REG_COUNT + 12'(4 * 9), count_register(9 * 32), "first read after fabric reset");
      ahb_expect(REG_ID, ID_VALUE, "ID after fabric reset");
      ahb_expect(REG_COUNT + 12'(4 * 10), count_register(2 * 32), "second read after fabric reset");
    end
    while (traffic_running) begin
      @(negedge core_clk);
    end
    for (int barrier = 9; barrier <= 10; barrier++) begin
      plan_active[barrier] = 1'b0;
    end
    drain("fabric reset traffic");
    fabric_reset_trials();

    // Close the two standing barriers
    for (int index = 0; index < 9; index++) begin
      void'(push_flit(addresses[index % 8], OP_IADD, 9, random_flit(OP_IADD)));
    end
    for (int index = 0; index < 2; index++) begin
      void'(push_flit(addresses[index + 3], OP_IADD, 10, random_flit(OP_IADD)));
    end
    foreach (addresses[index]) begin
      done_loads[9].push_back(addresses[index]);
    end
    wait_closed(9, "standing barrier");
    wait_closed(10, "standing barrier");
    drain("fabric reset end");
    check_registers("reset_fabric end");
  endtask

  // Short fabric resets while a core-domain read crosses, each followed by a
  // read, a write and a read that the master presents as it leaves reset,
  // at once or at the first edge. Barriers 9 and 10 hold 288 and 64 bytes.
  task automatic fabric_reset_trials();
    real         pulse [8] = '{0.3, 1.7, 2.0, 4.0, 6.0, 8.0, 0.9, 3.1};
    int          id;
    int          read_id;
    int          write_id;
    int          check_id;
    logic [31:0] data;
    int          resp;
    real         functional_period_ns;

    functional_period_ns = core_period_ns;
    for (int trial = 0; trial < 16; trial++) begin

      // The second half runs the core at the fabric period, the slowest
      // ratio of the two clocks in any mode, where a stale acknowledge comes
      // latest.
      if (trial == 8) begin
        core_period_ns = FABRIC_PERIOD_NS;
      end

      // ERROR bit 1 for the write to clear
      void'(push_request(2'd3, flit_address(0, 70), 2'b00, 0, '0));
      drain("fabric trial setup");

      id = ahb_push(1'b0, REG_COUNT + 12'(4 * 10), 3'd2, HTRANS_NONSEQ, '0);
      while (!(ahb_data_busy && ahb_data_item.id == id)) @(posedge fabric_clk);
      wait_fabric(trial % 4);
      #(0.1 + 0.23 * (trial % 8));
      fabric_rst_n = 1'b0;
      #(pulse[trial % 8]);
      fabric_rst_n = 1'b1;
      read_id  = ahb_push(1'b0, REG_COUNT + 12'(4 * 9), 3'd2, HTRANS_NONSEQ, '0);
      write_id = ahb_push(1'b1, REG_ERROR, 3'd2, HTRANS_NONSEQ, 32'h2);
      check_id = ahb_push(1'b0, REG_ERROR, 3'd2, HTRANS_NONSEQ, '0);
      if (trial % 2 == 0) begin
        ahb_present();
      end

      ahb_wait(id, data, resp);
      if (resp == RESP_ERROR || (resp == RESP_OKAY && data != count_register(2 * 32))) begin
        report_error($sformatf("fabric trial %0d: read crossing at the reset got %s 0x%08h", trial, response_name(resp), data));
      end
      ahb_wait(read_id, data, resp);
      if (resp != RESP_OKAY || data != count_register(9 * 32)) begin
        report_error($sformatf("fabric trial %0d: first read after the reset got %s 0x%08h, expected 0x%08h", trial,
                               response_name(resp), data, count_register(9 * 32)));
      end
      ahb_wait(write_id, data, resp);
      if (resp != RESP_OKAY) begin
        report_error($sformatf("fabric trial %0d: write after the reset got %s", trial, response_name(resp)));
      end
      error_model[1] = 1'b0;
      ahb_wait(check_id, data, resp);
      if (resp != RESP_OKAY || data != {29'd0, error_model}) begin
        report_error($sformatf("fabric trial %0d: ERROR after the write reads %s 0x%08h, expected 0x%08h", trial,
                               response_name(resp), data, {29'd0, error_model}));
      end
    end
    core_period_ns = functional_period_ns;
  endtask

  // ==========================================================================
  // Register port run
  // ==========================================================================

  task automatic test_ahb();
    logic [11:0] addresses [$];
    logic [11:0] bad_addresses [$];
    int          ids [$];
    logic [11:0] read_addresses [$];
    logic [31:0] expected [$];
    logic [31:0] data;
    int          resp;
    int          id;
    logic [31:0] before_reset;
    bit          done_in_reset;
    int          answered_in_reset;

    watchdog_cycles = 30000;

    // Reset values
    check_registers("after reset");

    // IDLE and BUSY between transfers
    void'(ahb_push(1'b0, REG_ID, 3'd2, HTRANS_IDLE, '0));
    void'(ahb_push(1'b0, REG_STATUS, 3'd2, HTRANS_BUSY, '0));
    void'(ahb_push(1'b0, REG_ERROR, 3'd2, HTRANS_IDLE, '0));
    ahb_expect(REG_CONFIG, CONFIG_VALUE, "read after IDLE");
    void'(ahb_push(1'b0, 12'h0FC, 3'd0, HTRANS_IDLE, '0));
    ahb_expect(REG_ID, ID_VALUE, "read after IDLE to an unmapped address");

    // Unmapped addresses and other sizes
    bad_addresses = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h084, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h041};
    foreach (bad_addresses[index]) begin
      ahb_expect_response(1'b0, bad_addresses[index], 3'd2, RESP_ERROR, "unmapped");
      ahb_expect_response(1'b1, bad_addresses[index], 3'd2, RESP_ERROR, "unmapped");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_response(1'b0, REG_ID, 3'(size), RESP_ERROR, "size");
        ahb_expect_response(1'b0, REG_STATUS, 3'(size), RESP_ERROR, "size");
        ahb_expect_response(1'b1, REG_ERROR, 3'(size), RESP_ERROR, "size");
      end
    end

    // Core registers with values
    for (int index = 0; index < 8; index++) begin
      addresses.push_back(flit_address(index, 90));
    end
    initialize(addresses, "register setup");
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      void'(push_arm(barrier, 32 * (barrier + 1)));
    end
    for (int index = 0; index < 8; index++) begin
      void'(push_flit(addresses[index], OP_IADD, index, random_flit(OP_IADD)));
    end
    void'(push_flit(addresses[0], OP_IADD, 15, random_flit(OP_IADD)));
    drain("register values");
    check_registers("armed barriers");

    // Back-to-back reads, fabric and core registers mixed
    read_addresses = '{REG_ID, REG_STATUS, REG_CONFIG, REG_APPLIED, REG_COUNT + 12'h00C, REG_ID, REG_ERROR,
                       REG_COMPLETED, REG_COUNT + 12'h03C, REG_CONFIG};
    foreach (read_addresses[index]) begin
      ids.push_back(ahb_push(1'b0, read_addresses[index], 3'd2, HTRANS_NONSEQ, '0));
    end
    foreach (ids[index]) begin
      ahb_wait(ids[index], data, resp);
      case (read_addresses[index])
        REG_ID:        expected.push_back(ID_VALUE);
        REG_CONFIG:    expected.push_back(CONFIG_VALUE);
        REG_STATUS:    expected.push_back(status_model());
        REG_APPLIED:   expected.push_back(32'(applied_model));
        REG_ERROR:     expected.push_back(32'h0);
        REG_COMPLETED: expected.push_back(32'(completed_model));
        REG_COUNT + 12'h00C: expected.push_back(count_register(count_model[3]));
        default:       expected.push_back(count_register(count_model[15]));
      endcase
      if (resp != RESP_OKAY || data != expected[index]) begin
        report_error($sformatf("back-to-back read %0d of 0x%03h: %s 0x%08h, expected OKAY 0x%08h",
                               index, read_addresses[index], response_name(resp), data, expected[index]));
      end
    end

    // Back-to-back with an ERROR in the middle
    ids.delete();
    ids.push_back(ahb_push(1'b0, REG_APPLIED, 3'd2, HTRANS_NONSEQ, '0));
    ids.push_back(ahb_push(1'b0, 12'h030, 3'd2, HTRANS_NONSEQ, '0));
    ids.push_back(ahb_push(1'b0, REG_ID, 3'd2, HTRANS_NONSEQ, '0));
    ids.push_back(ahb_push(1'b0, REG_ID, 3'd1, HTRANS_NONSEQ, '0));
    ids.push_back(ahb_push(1'b0, REG_COMPLETED, 3'd2, HTRANS_NONSEQ, '0));
    ahb_wait(ids[0], data, resp);
    if (resp != RESP_OKAY || data != 32'(applied_model)) report_error($sformatf("APPLIED before ERROR: %s 0x%08h", response_name(resp), data));
    ahb_wait(ids[1], data, resp);
    if (resp != RESP_ERROR) report_error("unmapped read between reads was not ERROR");
    ahb_wait(ids[2], data, resp);
    if (resp != RESP_OKAY || data != ID_VALUE) report_error($sformatf("ID after ERROR: %s 0x%08h", response_name(resp), data));
    ahb_wait(ids[3], data, resp);
    if (resp != RESP_ERROR) report_error("halfword read between reads was not ERROR");
    ahb_wait(ids[4], data, resp);
    if (resp != RESP_OKAY || data != 32'(completed_model)) report_error($sformatf("COMPLETED after ERROR: %s 0x%08h", response_name(resp), data));

    // Writes to read-only registers are ignored
    ahb_write(REG_ID, 32'h0, "write to ID");
    ahb_write(REG_CONFIG, 32'h0, "write to CONFIG");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    ahb_write(REG_APPLIED, 32'h0, "write to APPLIED");
    ahb_write(REG_COMPLETED, 32'h0, "write to COMPLETED");
    ahb_write(REG_COUNT + 12'h010, 32'h0, "write to COUNT");
    ahb_write(REG_ERROR_ADDR, 32'hFFF, "write to ERROR_ADDR");
    check_registers("after read-only writes");

    // ERROR write-1-to-clear
    void'(push_flit(addresses[5], 3'd5, 5, random_flit(OP_IADD)));
    void'(push_request(2'd3, addresses[1], 2'b11, 0, '0));
    void'(push_arm(1, 32'h0000_0013));
    void'(push_arm(1, 32'h0000_001F));
    drain("error sources");
    check_registers("errors set");
    ahb_write(REG_ERROR, 32'h0000_0002, "clear bit 1");
    error_model[1] = 1'b0;
    ahb_expect(REG_ERROR, {29'd0, error_model}, "ERROR after clearing bit 1");
    ahb_write(REG_ERROR, 32'h0000_0000, "write of zero");
    ahb_expect(REG_ERROR, {29'd0, error_model}, "ERROR after writing zero");
    ahb_write(REG_ERROR, 32'hFFFF_FFFF, "clear all");
    error_model = '0;
    check_registers("errors cleared");

    // Close the open barriers
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      longint words;
      words = count_model[barrier] / 16;
      for (longint index = 0; index < words / 2; index++) begin
        void'(push_flit(addresses[(barrier + index) % 8], OP_IADD, barrier, random_flit(OP_IADD)));
      end
    end
    if (count_model[15] < 0) begin
      void'(push_arm(15, 32'(-count_model[15])));
    end
    drain("barriers closed");
    check_registers("barriers closed");

    // D6, a short core reset while a core-register read crosses
    for (int trial = 0; trial < 6; trial++) begin
      void'(push_arm(4, 32));
      void'(push_flit(addresses[trial], OP_IADD, 4, random_flit(OP_IADD)));
      drain("D6 setup");
      id = ahb_push(1'b0, REG_APPLIED, 3'd2, HTRANS_NONSEQ, '0);
      while (!(ahb_data_busy && ahb_data_item.id == id)) @(posedge fabric_clk);
      wait_fabric(trial % 3);
      @(posedge core_clk);
      #(core_period_ns * 0.37);
      core_rst_n = 1'b0;
      repeat (1 + trial % 3) @(posedge core_clk);
      #(core_period_ns * 0.41);
      core_rst_n = 1'b1;
      ahb_wait(id, data, resp);
      if (resp != RESP_OKAY) begin
        report_error($sformatf("D6: read crossing during a short core reset got %s", response_name(resp)));
      end
      ahb_at_edge(AHB_CORE_RELEASE_CYCLES);
      ahb_expect(REG_APPLIED, 32'h0, "first APPLIED read after a short core reset");
      wait_cycles(10);
      ahb_expect(REG_STATUS, 32'h0, "STATUS after a short core reset");
      drain("D6");
    end

    // D6, a core reset as the acknowledge of a read crosses. A read that ends
    // while the reset is still asserted was answered before it.
    answered_in_reset = 0;
    for (int trial = 0; trial < 12; trial++) begin
      void'(push_arm(4, 32));
      void'(push_flit(addresses[trial % 8], OP_IADD, 4, random_flit(OP_IADD)));
      drain("D6 setup");
      before_reset = 32'(applied_model);
      id = ahb_push(1'b0, REG_APPLIED, 3'd2, HTRANS_NONSEQ, '0);
      while (!(ahb_data_busy && ahb_data_item.id == id)) @(posedge fabric_clk);
      wait_cycles(trial);
      core_reset_begin();
      done_in_reset = 1'b0;
      repeat (20) begin
        @(negedge core_clk);
        done_in_reset |= ahb_result_done[id % SLOTS];
      end
      core_reset_end();
      ahb_wait(id, data, resp);
      if (resp != RESP_OKAY) begin
        report_error($sformatf("D6: read crossing as a core reset began got %s", response_name(resp)));
      end else if (done_in_reset && data != before_reset) begin
        report_error($sformatf("D6: read ended during a core reset with 0x%08h, expected the value before it, 0x%08h", data, before_reset));
      end else if (data != before_reset && data != 32'h0) begin
        report_error($sformatf("D6: read across a core reset got 0x%08h, expected 0x%08h or 0", data, before_reset));
      end
      answered_in_reset += done_in_reset ? 1 : 0;
      drain("D6");
    end
    $display("ahb: %0d of 12 reads crossing a core reset ended during it", answered_in_reset);
    check_registers("ahb end");
  endtask

  // ==========================================================================
  // Unused encoding run
  // ==========================================================================

  task automatic test_unused();
    logic [11:0] addresses [$];

    watchdog_cycles = 20000;
    for (int index = 0; index < 16; index++) begin
      addresses.push_back(flit_address(index % SLICES, 120 + index / SLICES));
    end
    initialize(addresses, "unused setup");

    // Unused opcodes keep the word and count the flit
    reduce_and_complete(addresses[0], 3'd5, 1, random_flit(OP_IADD), "opcode 5");
    void'(issue_load(addresses[0]));
    drain("opcode 5");
    check_registers("after opcode 5");
    reduce_and_complete(addresses[1], 3'd6, 1, random_flit(OP_IADD), "opcode 6");
    drain("opcode 6");
    check_registers("opcode 6 keeps the first address");
    ahb_write(REG_ERROR, 32'h1, "clear bit 0");
    error_model[0] = 1'b0;
    reduce_and_complete(addresses[10], 3'd7, 1, random_flit(OP_IADD), "opcode 7");
    void'(issue_load(addresses[1]));
    void'(issue_load(addresses[10]));
    drain("opcode 7");
    check_registers("after opcode 7");

    // Opcode 5 between real reduces to one word
    void'(push_arm(2, 3 * 32));
    void'(push_flit(addresses[2], OP_IADD, 2, random_flit(OP_IADD)));
    void'(push_flit(addresses[2], 3'd5, 2, random_flit(OP_IADD)));
    void'(push_flit(addresses[2], OP_IADD, 2, random_flit(OP_IADD)));
    wait_closed(2, "opcode 5 in a stream");
    void'(issue_load(addresses[2]));
    drain("opcode 5 in a stream");

    // Request kind 3 has no effect and no response
    void'(push_request(2'd3, addresses[3], 2'b11, 17, random_flit(OP_IADD)));
    void'(push_request(2'd3, addresses[4], 2'b01, 18, random_flit(OP_IADD)));
    void'(issue_load(addresses[3]));
    void'(issue_load(addresses[4]));
    drain("kind 3");
    check_registers("after kind 3");

    // Arm counts that are not a multiple of 16
    void'(push_arm(3, 40));
    void'(push_flit(addresses[5], OP_IADD, 3, random_flit(OP_IADD)));
    wait_closed(3, "arm of 40");
    void'(push_arm(4, 15));
    wait_closed(4, "arm of 15");
    void'(push_arm(5, 32'hABC0_0021));
    void'(push_flit(addresses[6], OP_IADD, 5, random_flit(OP_IADD)));
    wait_closed(5, "arm with high bits");
    void'(push_arm(6, 32'h000F_FFFF));
    drain("arm counts");
    check_registers("after arm counts");

    // Stores with partial and empty masks
    void'(push_store(addresses[7], random_flit(OP_IADD), 2'b00));
    void'(push_store(addresses[8], random_flit(OP_IADD), 2'b01));
    void'(push_store(addresses[9], random_flit(OP_IADD), 2'b10));
    for (int index = 7; index <= 9; index++) begin
      void'(issue_load(addresses[index]));
    end
    drain("masks");
    void'(push_arm(7, 3 * 32));
    for (int index = 7; index <= 9; index++) begin
      void'(push_flit(addresses[index], OP_FADD, 7, random_flit(OP_FADD)));
      done_loads[7].push_back(addresses[index]);
    end
    wait_closed(7, "reduce after masked stores");
    drain("unused end");
    check_registers("unused end");
  endtask

  // ==========================================================================
  // Arithmetic vector run
  // ==========================================================================

  task automatic test_arith();
    string        path;
    logic [103:0] vectors [4096];
    int           count;
    int           groups;
    int           batch_start;
    int           batch_size;
    logic [2:0]   opcode;
    logic [255:0] old_flit;
    logic [255:0] operand_flit;
    logic [255:0] data;
    logic [31:0]  model;
    logic [11:0]  addr;
    int           chunk;
    int           shortest;
    int           longest;
    int           model_differs;
    int           positions;
    logic [31:0]  old_pair [2];
    logic [31:0]  operand_pair [2];
    logic [11:0]  addresses [$];
    logic [255:0] operands [$];
    logic [255:0] expected [$];

    watchdog_cycles = 30000;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/arith_vectors.hex";
    end
    for (int index = 0; index < 4096; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < 4096 && vectors[count][103:96] != 8'hFF) begin
      count++;
    end
    if (count == 0 || count % 8 != 0) begin
      report_error($sformatf("%s holds %0d vectors, expected a nonzero multiple of 8", path, count));
      return;
    end
    groups        = count / 8;
    model_differs = 0;

    // Every group runs on every slice with its elements turned by the slice
    // number, so each vector reaches every lane in both halves of a flit.
    for (batch_start = 0; batch_start < groups; batch_start += 64) begin
      batch_size = (groups - batch_start < 64) ? groups - batch_start : 64;

      // Old values
      for (int group = 0; group < batch_size; group++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          for (int element = 0; element < 8; element++) begin
            old_flit[((element + slice) % 8)*32 +: 32] = vectors[8 * (batch_start + group) + element][95:64];
          end
          void'(push_store(flit_address(slice, 200 + group), old_flit));
        end
      end
      drain("arith stores");

      // One reduce a group and slice. The file is the reference here, not the bench's own model.
      void'(push_arm(0, 32 * SLICES * batch_size));
      for (int group = 0; group < batch_size; group++) begin
        opcode = vectors[8 * (batch_start + group)][98:96];
        for (int element = 0; element < 8; element++) begin
          if (vectors[8 * (batch_start + group) + element][98:96] != opcode) begin
            report_error($sformatf("vector %0d has opcode %0d in a group of opcode %0d",
                                   8 * (batch_start + group) + element, vectors[8 * (batch_start + group) + element][103:96], opcode));
          end
        end
        for (int slice = 0; slice < SLICES; slice++) begin
          for (int element = 0; element < 8; element++) begin
            operand_flit[((element + slice) % 8)*32 +: 32] = vectors[8 * (batch_start + group) + element][63:32];
          end
          void'(push_flit(flit_address(slice, 200 + group), opcode, 0, operand_flit, 0, 1'b1));
        end
      end
      wait_closed(0, "arith reduces");
      drain("arith reduces");

      // Results, eight groups at a time on all tags
      for (int first = 0; first < batch_size; first += 8) begin
        chunk = (batch_size - first < 8) ? batch_size - first : 8;
        for (int group = first; group < first + chunk; group++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            claim_tag(SLICES * (group - first) + slice);
            void'(push_request(KIND_LOAD, flit_address(slice, 200 + group), 2'b11, SLICES * (group - first) + slice, '0));
          end
        end
        wait_tags(0, SLICES * chunk, "arith loads", shortest, longest);
        for (int group = first; group < first + chunk; group++) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            data = tag_data[SLICES * (group - first) + slice];
            for (int element = 0; element < 8; element++) begin
              logic [103:0] vector;
              vector = vectors[8 * (batch_start + group) + element];
              if (data[((element + slice) % 8)*32 +: 32] !== vector[31:0]) begin
                report_error($sformatf("vector %0d on slice %0d: opcode %0d, old %08h, operand %08h: got %08h, expected %08h",
                                       8 * (batch_start + group) + element, slice, vector[103:96], vector[95:64], vector[63:32],
                                       data[((element + slice) % 8)*32 +: 32], vector[31:0]));
              end
            end
          end
        end
      end
    end

    // Bench arithmetic against the file
    for (int index = 0; index < count; index++) begin
      model = reduce_element(vectors[index][98:96], vectors[index][95:64], vectors[index][63:32]);
      if (model !== vectors[index][31:0]) begin
        model_differs++;
        report_note($sformatf("vector %0d: bench arithmetic gives %08h, the file %08h", index, model, vectors[index][31:0]));
      end
    end
    $display("arith: %0d vectors in %0d groups, bench arithmetic differs from the file in %0d", count, groups, model_differs);

    // Cancellation at every normalize shift, on every lane of every slice
    for (int format = 0; format < 2; format++) begin
      opcode    = (format == 0) ? OP_FADD : OP_BFADD;
      positions = (format == 0) ? 23 : 7;
      addresses.delete();
      operands.delete();
      expected.delete();
      for (int round = 0; round < positions; round++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          for (int element = 0; element < 8; element++) begin
            if (format == 0) begin
              cancelling_pair(23, (round + element) % positions, old_pair[0], operand_pair[0]);
              old_flit[element*32 +: 32]     = old_pair[0];
              operand_flit[element*32 +: 32] = operand_pair[0];
            end else begin
              for (int half = 0; half < 2; half++) begin
                cancelling_pair(7, (round + 2 * element + half) % positions, old_pair[half], operand_pair[half]);
                old_flit[element*32 + 16*half +: 16]     = old_pair[half][15:0];
                operand_flit[element*32 + 16*half +: 16] = operand_pair[half][15:0];
              end
            end
          end
          addr = flit_address(slice, 300 + round);
          void'(push_store(addr, old_flit));
          addresses.push_back(addr);
          operands.push_back(operand_flit);
          expected.push_back({reduce_word(opcode, old_flit[255:128], operand_flit[255:128]),
                              reduce_word(opcode, old_flit[127:0], operand_flit[127:0])});
        end
      end
      drain("cancellation stores");
      void'(push_arm(0, 32 * addresses.size()));
      foreach (addresses[index]) begin
        void'(push_flit(addresses[index], opcode, 0, operands[index]));
      end
      wait_closed(0, "cancellation");
      drain("cancellation");
      foreach (addresses[index]) begin
        load_expect(addresses[index], expected[index], (format == 0) ? "FP32 cancellation" : "BF16 cancellation");
      end
    end
    check_registers("arith end");
  endtask

  // ==========================================================================
  // Model counterexample run
  // ==========================================================================

  function automatic void claim_tag(input int tag);
    if (tag_state[tag] != TAG_FREE) begin
      report_error($sformatf("tag %0d is still in use", tag));
    end
    tag_state[tag]   = TAG_QUEUED;
    tag_dropped[tag] = 1'b0;
    tag_waited[tag]  = 1'b1;
  endfunction

  // Every claimed tag must come back once
  task automatic wait_tags(input int first, input int count, input string label, output int shortest, output int longest);
    longint start;
    bit     open;
    start    = cycle;
    shortest = 1000;
    longest  = 0;
    do begin
      @(negedge core_clk);
      open = 1'b0;
      for (int tag = first; tag < first + count; tag++) begin
        open |= tag_state[tag] != TAG_DONE;
      end
    end while (open && cycle - start < 500);
    for (int tag = first; tag < first + count; tag++) begin
      if (tag_state[tag] != TAG_DONE || tag_dropped[tag]) begin
        report_error($sformatf("%s: load with tag %0d got no response", label, tag));
      end else begin
        shortest = (tag_latency[tag] < shortest) ? tag_latency[tag] : shortest;
        longest  = (tag_latency[tag] > longest) ? tag_latency[tag] : longest;
      end
      tag_waited[tag] = 1'b0;
      tag_state[tag]  = TAG_FREE;
    end
  endtask

  function automatic void expect_posts(input int barrier, input int lsu_before, input int net_before, input string label);
    if (lsu_done_total[barrier] != lsu_before + 1 || net_done_total[barrier] != net_before + 1) begin
      report_error($sformatf("%s: barrier %0d posted %0d lsu_done and %0d net_out_done, expected one each", label, barrier,
                             lsu_done_total[barrier] - lsu_before, net_done_total[barrier] - net_before));
    end
  endfunction

  // Barrier armed late
  task automatic model_arm_late();
    logic [11:0] addresses [$];
    int          last;
    int          lsu_before;
    int          net_before;
    string       label;

    for (int index = 0; index < 128; index++) begin
      addresses.push_back(12'(index));
    end
    initialize(addresses, "arm late setup");

    for (int variant = 0; variant < 3; variant++) begin
      label      = (variant == 0) ? "arm after 76 words" : (variant == 1) ? "arm before the tile" : "arm after the tile";
      lsu_before = lsu_done_total[5];
      net_before = net_done_total[5];
      if (variant == 1) begin
        wait_request(push_arm(5, 4096));
      end
      foreach (addresses[index]) begin
        last = push_flit(addresses[index], OP_FADD, 5, random_flit(OP_FADD));
        if (variant == 0 && index == 37) begin
          wait_flit(last);
          wait_cycles(DONE_AFTER_FLIT);
          ahb_expect(REG_COUNT + 12'(4 * 5), count_register(-1216), {label, ", COUNT[5] before the arm"});
          void'(push_arm(5, 4096));
        end
      end
      if (variant == 2) begin
        wait_flit(last);
        wait_cycles(DONE_AFTER_FLIT);
        ahb_expect(REG_COUNT + 12'(4 * 5), count_register(-4096), {label, ", COUNT[5] before the arm"});
        void'(push_arm(5, 4096));
      end
      wait_closed(5, label);
      if (lsu_done_cycle[5] < net_accept_cycle[last] + DONE_AFTER_FLIT
          || net_done_cycle[5] < net_accept_cycle[last] + DONE_AFTER_FLIT) begin
        report_error($sformatf("%s: completion at cycles %0d and %0d, before the last flit (cycle %0d) can be written",
                               label, lsu_done_cycle[5], net_done_cycle[5], net_accept_cycle[last]));
      end
      wait_cycles(20);
      expect_posts(5, lsu_before, net_before, label);
      ahb_expect(REG_COUNT + 12'(4 * 5), 32'h0, {label, ", COUNT[5] after completion"});
      ahb_expect(REG_STATUS, status_model(), {label, ", STATUS after completion"});
      foreach (addresses[index]) begin
        while (!issue_load(addresses[index])) @(negedge core_clk);
      end
      drain(label);
    end
  endtask

  // Reduce stream at the credit limit
  task automatic model_credit_stream();
    logic [11:0]  addresses [$];
    logic [255:0] operands [$];
    longint       credits_before;
    int           flits_before;
    int           lsu_before;
    int           net_before;

    for (int group = 0; group < 64; group++) begin
      addresses.push_back(flit_address(2, group));
      operands.push_back(random_flit(OP_IADD));
      void'(push_store(addresses[group], '0));
    end
    drain("credit stream setup");

    core_reset_begin();
    wait_cycles(3);
    core_reset_end();
    credits_before = credits_posted_total;
    flits_before   = flits_accepted_total;
    lsu_before     = lsu_done_total[4];
    net_before     = net_done_total[4];

    // Offered from the reset on, sent from the first credit post
    void'(push_arm(4, 2048));
    foreach (addresses[index]) begin
      void'(push_flit(addresses[index], OP_IADD, 4, operands[index]));
    end
    wait_closed(4, "credit stream");
    drain("credit stream");
    expect_posts(4, lsu_before, net_before, "credit stream");
    if (credits_posted_total - credits_before != INGRESS_DEPTH + flits_accepted_total - flits_before) begin
      report_error($sformatf("credit stream: %0d credits posted after the reset for %0d flits",
                             credits_posted_total - credits_before, flits_accepted_total - flits_before));
    end
    foreach (addresses[index]) begin
      load_expect(addresses[index], operands[index], "credit stream");
    end
  endtask

  // Load in the cycle of lsu_done
  task automatic model_load_after_done();
    logic [255:0] data;
    int           latency;
    int           serial;
    int           load_sequence;
    longint       accepted;

    for (int offset = 0; offset < 2; offset++) begin
      store_now(12'h002, '0);
      drain("load after done setup");
      wait_request(push_arm(3, 32));
      serial = push_flit(12'h002, OP_IADD, 3, fill_elements(32'd7));
      wait_flit(serial);
      accepted      = net_accept_cycle[serial];
      load_sequence = lsu_pushed + 1;
      load_flit(12'h002, data, latency, accepted + DONE_AFTER_FLIT + offset);
      if (lsu_done_cycle[3] != accepted + DONE_AFTER_FLIT || net_done_cycle[3] != accepted + DONE_AFTER_FLIT) begin
        report_error($sformatf("load after done: completion posted %0d and %0d cycles after the flit, expected %0d",
                               lsu_done_cycle[3] - accepted, net_done_cycle[3] - accepted, DONE_AFTER_FLIT));
      end
      if (lsu_accept_cycle[load_sequence] != lsu_done_cycle[3] + offset) begin
        report_error($sformatf("load after done: load accepted %0d cycles after lsu_done, offered for %0d",
                               lsu_accept_cycle[load_sequence] - lsu_done_cycle[3], offset));
      end
      if (latency < 0 || data !== fill_elements(32'd7)) begin
        report_error($sformatf("load after done: load %0d cycles after lsu_done got %064h", offset, data));
      end
      drain("load after done");
    end
  endtask

  // Two-word load under a reduce stream
  task automatic model_load_under_stream();
    logic [11:0] stream [$];
    int          first;
    int          shortest;
    int          longest;
    string       latencies;

    for (int index = 0; index < 64; index++) begin
      stream.push_back(flit_address(index % 2, 2 * (index / 2)));
    end
    initialize(stream, "load under stream setup");
    latencies = "";
    for (int start = 20; start <= 27; start++) begin
      wait_request(push_arm(1, 2048));
      first = push_flit(stream[0], OP_IADD, 1, random_flit(OP_IADD));
      for (int index = 1; index < 64; index++) begin
        void'(push_flit(stream[index], OP_IADD, 1, random_flit(OP_IADD)));
      end
      wait_flit(first);
      claim_tag(7);
      void'(push_request(KIND_LOAD, 12'h100, 2'b11, 7, '0, net_accept_cycle[first] + start));
      wait_tags(7, 1, "load under stream", shortest, longest);
      if (longest > LOAD_LATENCY + WRITE_WAIT_LIMIT) begin
        report_error($sformatf("load under stream at cycle %0d took %0d cycles, limit %0d", start, longest,
                               LOAD_LATENCY + WRITE_WAIT_LIMIT));
      end
      if (net_queue.size() == 0) begin
        report_error($sformatf("load under stream at cycle %0d: the stream ended before the response", start));
      end
      latencies = {latencies, $sformatf(" %0d", longest)};
      wait_closed(1, "load under stream");
      drain("load under stream");
    end
    $display("model_cases: load under a stream, latency for cycles 20 to 27:%s", latencies);
  endtask

  // Store behind a reduce to its word
  task automatic model_reduce_then_store();
    logic [127:0] applied_to_store;
    logic [127:0] store_final;
    logic [127:0] store_lost;
    int           serial;
    int           store_sequence;
    longint       distance;
    int           seen;
    string        lost;

    applied_to_store = {4{32'd51}};
    store_final      = {4{32'd50}};
    store_lost       = {4{32'd1}};
    lost             = "";
    for (int offset = 0; offset <= 12; offset++) begin
      store_now(12'h005, '0);
      drain("reduce then store setup");
      wait_request(push_arm(7, 32));
      serial         = push_flit(12'h005, OP_IADD, 7, fill_elements(32'd1), cycle + 4);
      store_sequence = push_store(12'h005, fill_elements(32'd50), 2'b11, cycle + 4 + offset);
      wait_closed(7, "reduce then store");
      drain("reduce then store");
      distance = lsu_accept_cycle[store_sequence] - net_accept_cycle[serial];
      for (int half = 0; half < 2; half++) begin
        if (distance <= STORE_LEADS_LIMIT + half) begin
          load_expect_any(12'h005, half, applied_to_store, applied_to_store, applied_to_store,
                          $sformatf("reduce then store at d = %0d", distance), seen);
        end else if (distance >= store_final_from(half)) begin
          load_expect_any(12'h005, half, store_final, store_final, store_final,
                          $sformatf("reduce then store at d = %0d", distance), seen);
        end else begin
          load_expect_any(12'h005, half, applied_to_store, store_final, store_lost,
                          $sformatf("reduce then store at d = %0d", distance), seen);
          if (seen == 2) begin
            lost = {lost, $sformatf(" %0d/%0d", distance, half)};
          end
        end
      end
    end
    $display("model_cases: reduce then store, store lost at d/half:%s", (lost == "") ? " none" : lost);
  endtask

  // Responses of two slices at the merge
  task automatic model_response_collision();
    logic [11:0] loads [$];
    logic [11:0] stream [$];
    longint      base;
    int          count;
    int          shortest;
    int          longest;
    int          delayed;

    for (int slice = 0; slice < SLICES; slice++) begin
      loads.push_back(flit_address(slice, 0));
    end
    for (int index = 1; index <= 8; index++) begin
      stream.push_back(flit_address(0, 2 * index));
    end
    initialize(loads, "response collision setup");
    initialize(stream, "response collision setup");
    delayed = 0;

    // Loads to slices 0 and 1, then to all eight, behind a stream started lead cycles earlier
    for (int pattern = 0; pattern < 2; pattern++) begin
      count = (pattern == 0) ? 2 : SLICES;
      for (int lead = -1; lead <= 12; lead++) begin
        base = cycle + 4;
        if (lead >= 0) begin
          void'(push_arm(8, 32 * stream.size()));
          foreach (stream[index]) begin
            void'(push_flit(stream[index], OP_IADD, 8, random_flit(OP_IADD), base));
          end
        end
        for (int index = 0; index < count; index++) begin
          claim_tag(10 + index);
          void'(push_request(KIND_LOAD, loads[index], 2'b11, 10 + index, '0, base + ((lead < 0) ? 0 : lead) + index));
        end
        wait_tags(10, count, "response collision", shortest, longest);
        if (lead < 0 && (shortest != LOAD_LATENCY || longest != LOAD_LATENCY)) begin
          report_error($sformatf("response collision: back-to-back loads to %0d slices took %0d to %0d cycles, expected %0d",
                                 count, shortest, longest, LOAD_LATENCY));
        end
        if (longest > LOAD_LATENCY + WRITE_WAIT_LIMIT + MERGE_WAIT_LIMIT) begin
          report_error($sformatf("response collision: a load took %0d cycles behind a stream %0d cycles ahead", longest, lead));
        end
        if (lead >= 0 && tag_latency[10] > LOAD_LATENCY) begin
          delayed++;
        end
        if (lead >= 0) begin
          wait_closed(8, "response collision");
        end
        drain("response collision");
      end
    end
    if (delayed == 0) begin
      report_error("response collision: no W write ever delayed the load of tag 10");
    end
    $display("model_cases: response collision, the load of tag 10 was delayed in %0d of 26 trials", delayed);
  endtask

  // Same-word reduces at spacings of two to six
  task automatic model_same_word_spacing();
    logic [255:0] expected [3];
    logic [255:0] operand;
    logic [2:0]   opcode;
    int           flits;
    int           words;
    int           word;
    int           first;
    int           serial;
    real          per_flit;

    for (int variant = 1; variant <= 4; variant++) begin
      opcode = (variant == 4) ? OP_FADD : OP_IADD;
      words  = (variant == 2) ? 2 : (variant == 3) ? 3 : 1;
      flits  = 8 * words;
      for (int index = 0; index < words; index++) begin
        expected[index] = (variant == 4) ? fill_elements({1'b0, 8'd140, 23'($urandom())}) : random_flit(OP_IADD);
        void'(push_store(flit_address(0, index), expected[index]));
      end
      drain("same-word setup");

      // Slice 0 and slice 1 take turns, so slice 0 gets one word a cycle
      wait_request(push_arm(6, 64 * flits));
      for (int index = 0; index < flits; index++) begin
        word    = index % words;
        operand = (variant == 4) ? order_sensitive_flit(index) : random_flit(OP_IADD);
        expected[word] = {reduce_word(opcode, expected[word][255:128], operand[255:128]),
                          reduce_word(opcode, expected[word][127:0], operand[127:0])};
        serial = push_flit(flit_address(0, word), opcode, 6, operand);
        if (index == 0) begin
          first = serial;
        end
        void'(push_flit(flit_address(1, 200 + index), OP_IADD, 6, random_flit(OP_IADD)));
      end
      wait_closed(6, "same-word spacing");
      if (words == 1) begin
        per_flit = real'(lsu_done_cycle[6] - net_accept_cycle[first] - DONE_AFTER_FLIT) / real'(flits - 1);
        $display("model_cases: same word, opcode %0d, %0.2f cycles per flit", opcode, per_flit);
        if (per_flit > real'(SAME_WORD_LIMIT)) begin
          report_error($sformatf("same-word spacing: %0.2f cycles per flit to one address, limit %0d", per_flit, SAME_WORD_LIMIT));
        end
      end
      for (int index = 0; index < words; index++) begin
        load_expect(flit_address(0, index), expected[index], $sformatf("same-word spacing, variant %0d", variant));
      end
      drain("same-word spacing");
    end
  endtask

  // Store behind a stalled load, then a reduce
  task automatic model_store_behind_load();
    logic [11:0]  ahead [$];
    logic [127:0] applied_to_store;
    logic [127:0] store_final;
    logic [127:0] store_lost;
    logic [255:0] stored;
    longint       base;
    longint       accepted;
    int           store_sequence;
    int           serial;
    int           shortest;
    int           longest;
    int           seen;
    string        outcomes;

    ahead            = '{12'h00B, 12'h013, 12'h01B, 12'h023};
    applied_to_store = {4{32'd101}};
    store_final      = {4{32'd100}};
    store_lost       = {4{32'd1}};
    stored           = {{4{32'd999}}, store_final};
    initialize(ahead, "store behind load setup");
    outcomes = "";

    // Offset 13 puts the flit behind a load of the word that was accepted after the store
    for (int offset = 0; offset <= 13; offset++) begin
      store_now(12'h003, '0);
      drain("store behind load setup");
      wait_request(push_arm(0, 32));
      base = cycle + 4;
      for (int index = 0; index < 4; index++) begin
        claim_tag(1 + index);
        void'(push_request(KIND_LOAD, ahead[index], 2'b11, 1 + index, '0, base + index));
      end
      store_sequence = push_store(12'h003, stored, 2'b01, base + 4);
      if (offset == 13) begin
        claim_tag(5);
        void'(push_request(KIND_LOAD, 12'h003, 2'b11, 5, '0, base + 5));
        wait_tags(5, 1, "store behind load", shortest, longest);
        accepted = cycle;
      end else begin
        wait_request(store_sequence);
        accepted = lsu_accept_cycle[store_sequence] + offset;
      end
      serial = push_flit(12'h003, OP_IADD, 0, fill_elements(32'd1), accepted);
      wait_tags(1, 4, "store behind load", shortest, longest);
      wait_closed(0, "store behind load");
      drain("store behind load");
      if (offset == 13) begin
        load_expect_any(12'h003, 0, applied_to_store, applied_to_store, applied_to_store,
                        "store behind load, reduce after a load that passed the store", seen);
      end else begin
        load_expect_any(12'h003, 0, applied_to_store, store_final, store_lost,
                        $sformatf("store behind load, flit %0d cycles after the store",
                                  net_accept_cycle[serial] - lsu_accept_cycle[store_sequence]), seen);
        outcomes = {outcomes, $sformatf(" %0d", seen)};
      end
      load_expect_any(12'h003, 1, store_lost, store_lost, store_lost, "store behind load, half outside the mask", seen);
    end
    $display("model_cases: store behind load, half 0 outcome for offsets 0 to 12 (0 stored value reduced, 1 store final, 2 store lost):%s",
             outcomes);
  endtask

  // Two completions in one cycle
  task automatic model_two_completions();
    logic [11:0] addresses [$];
    int          serial;
    int          arm_sequence;
    longint      flit_done;
    longint      arm_done;
    longint      arm_latency;
    int          coincident;

    addresses = '{12'h004, 12'h006};
    initialize(addresses, "two completions setup");

    // Both armed, flits on consecutive cycles
    wait_request(push_arm(2, 32));
    wait_request(push_arm(1, 32));
    serial = push_flit(addresses[0], OP_IADD, 2, random_flit(OP_IADD), cycle + 4);
    void'(push_flit(addresses[1], OP_IADD, 1, random_flit(OP_IADD), cycle + 5));
    wait_closed(2, "two completions");
    wait_closed(1, "two completions");
    flit_done = net_accept_cycle[serial] + DONE_AFTER_FLIT;
    if (lsu_done_cycle[2] != flit_done || net_done_cycle[2] != flit_done
        || lsu_done_cycle[1] != flit_done + 1 || net_done_cycle[1] != flit_done + 1) begin
      report_error($sformatf("two completions: barrier 2 posted %0d and %0d, barrier 1 %0d and %0d cycles after its flit, expected %0d and %0d",
                             lsu_done_cycle[2] - net_accept_cycle[serial], net_done_cycle[2] - net_accept_cycle[serial],
                             lsu_done_cycle[1] - net_accept_cycle[serial] - 1, net_done_cycle[1] - net_accept_cycle[serial] - 1,
                             DONE_AFTER_FLIT, DONE_AFTER_FLIT));
    end
    drain("two completions");

    // Completion by an arm alone, for the arm's own latency
    wait_flit(push_flit(addresses[1], OP_IADD, 1, random_flit(OP_IADD)));
    wait_cycles(DONE_AFTER_FLIT + 6);
    arm_sequence = push_arm(1, 32);
    wait_closed(1, "completion by an arm");
    arm_latency = lsu_done_cycle[1] - lsu_accept_cycle[arm_sequence];
    if (net_done_cycle[1] != lsu_done_cycle[1]) begin
      report_error($sformatf("completion by an arm: lsu_done at %0d, net_out_done at %0d", lsu_done_cycle[1], net_done_cycle[1]));
    end
    drain("completion by an arm");

    // Arm of barrier 1 swept across the completion of barrier 2
    coincident = 0;
    for (int offset = 0; offset <= 10 || offset <= DONE_AFTER_FLIT - arm_latency + 1; offset++) begin
      wait_flit(push_flit(addresses[1], OP_IADD, 1, random_flit(OP_IADD)));
      wait_request(push_arm(2, 32));
      wait_cycles(DONE_AFTER_FLIT + 6);
      serial = push_flit(addresses[0], OP_IADD, 2, random_flit(OP_IADD), cycle + 4);
      arm_sequence = push_arm(1, 32, cycle + 4 + offset);
      wait_closed(2, "two completions swept");
      wait_closed(1, "two completions swept");
      flit_done = net_accept_cycle[serial] + DONE_AFTER_FLIT;
      arm_done  = lsu_accept_cycle[arm_sequence] + arm_latency;
      if (arm_done == flit_done) begin
        coincident++;
        if (lsu_done_cycle[1] != arm_done || net_done_cycle[1] != arm_done
            || lsu_done_cycle[2] != arm_done + 1 || net_done_cycle[2] != arm_done + 1) begin
          report_error($sformatf("two completions in one cycle: barrier 1 posted at %0d and %0d, barrier 2 at %0d and %0d, expected %0d then %0d",
                                 lsu_done_cycle[1], net_done_cycle[1], lsu_done_cycle[2], net_done_cycle[2], arm_done, arm_done + 1));
        end
      end else if (lsu_done_cycle[1] != arm_done || net_done_cycle[1] != arm_done
                   || lsu_done_cycle[2] != flit_done || net_done_cycle[2] != flit_done) begin
        report_error($sformatf("two completions %0d cycles apart: barrier 1 posted at %0d and %0d, expected %0d, barrier 2 at %0d and %0d, expected %0d",
                               arm_done - flit_done, lsu_done_cycle[1], net_done_cycle[1], arm_done,
                               lsu_done_cycle[2], net_done_cycle[2], flit_done));
      end
      drain("two completions swept");
    end
    if (coincident == 0) begin
      report_error("two completions: no arm offset completed both barriers in one cycle");
    end
  endtask

  task automatic test_model_cases();
    watchdog_cycles = 40000;
    network_paced   = 1'b1;
    model_arm_late();
    model_credit_stream();
    model_load_after_done();
    model_load_under_stream();
    model_reduce_then_store();
    model_response_collision();
    model_same_word_spacing();
    model_store_behind_load();
    model_two_completions();
    network_paced = 1'b0;
    check_registers("model_cases end");
  endtask

  // Simulators may start bench variables with random values
  task automatic bench_init();
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      episode_clear(barrier);
      count_model[barrier]     = 0;
      arms_accepted[barrier]   = 0;
      arms_settled[barrier]    = 0;
      words_accepted[barrier]  = 0;
      words_settled[barrier]   = 0;
      armed_model[barrier]     = 1'b0;
      lsu_done_cycle[barrier]  = 0;
      net_done_cycle[barrier]  = 0;
      lsu_done_total[barrier]  = 0;
      net_done_total[barrier]  = 0;
      plan_active[barrier]     = 1'b0;
      plan_flits[barrier]      = 0;
      plan_pushed[barrier]     = 0;
      plan_arm_after[barrier]  = 0;
      plan_arm_pushed[barrier] = 1'b0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_state[tag]        = TAG_FREE;
      tag_waited[tag]       = 1'b0;
      tag_dropped[tag]      = 1'b0;
      tag_addr[tag]         = '0;
      tag_accept_cycle[tag] = 0;
      tag_latency[tag]      = 0;
      tag_stores_before[tag] = 0;
      tag_data[tag]         = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      ahb_result_done[slot] = 1'b0;
      ahb_result_resp[slot] = RESP_OKAY;
      ahb_result_data[slot] = '0;
    end
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run();
    $display("test %s: %0d flits, %0d loads checked, %0d loads unchecked, %0d completions, %0d AHB transfers",
             test_name, flits_accepted_total, loads_checked, loads_unchecked, completions_total, ahb_transfers);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  bit run_started = 1'b0;
  int run_seed    = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", run_seed)) begin
      void'($urandom(run_seed));
    end
    model_init();
    bench_init();
    power_on_reset();
    if (test_name inside {"workload", "random", "ordering", "hazards", "barriers", "reset_core", "reset_fabric",
                          "ahb", "unused", "arith", "model_cases"}) begin
      run_started = 1'b1;
    end else begin
      report_error($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

  // One process a run keeps each compiled function small
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random(run_seed);
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "barriers") begin
      test_barriers();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "unused") begin
      test_unused();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "arith") begin
      test_arith();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "model_cases") begin
      test_model_cases();
      finish_run();
    end
  end

endmodule
