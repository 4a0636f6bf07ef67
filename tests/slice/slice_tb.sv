// ============================================================================
// slice_tb.sv
// Directed testbench of the bank slice
// ============================================================================

`timescale 1ns/1ps

module slice_tb;
  import bre_pkg::*;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  // Read-to-write distance of the reduce pipeline
  localparam int DISTANCE = LANES == ELEMENTS ? 5 : 6;

  // Longest wait of an LSU access behind reduce writes
  localparam int ACCESS_WAIT = DISTANCE;

  // Revision under test. The ECO revision holds a store that enters while a
  // reduce to its word is between read and write, so no store is lost.
  localparam bit ECO_REVISION = 1'b0;

  // Port to port load latency of the slice, access_valid to response_valid
  localparam int LOAD_LATENCY = 3;

  real         period_ns = 1.176;
  logic        core_clk  = 1'b0;
  logic        core_rst_n;
  int          cycle     = 0;

  logic                         scan_en         = 1'b0;
  logic                         test_mode       = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in         = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic                         reduce_valid    = 1'b0;
  logic [SLICE_ADDR_BITS-1:0]   reduce_addr     = '0;
  logic [OPCODE_BITS-1:0]       reduce_opcode   = '0;
  logic [BARRIER_BITS-1:0]      reduce_barrier  = '0;
  logic [FLIT_BITS-1:0]         reduce_data     = '0;
  logic                         reduce_credit;
  logic                         access_valid    = 1'b0;
  logic                         access_store    = 1'b0;
  logic [SLICE_ADDR_BITS-1:0]   access_addr     = '0;
  logic [MASK_BITS-1:0]         access_mask     = '0;
  logic [TAG_BITS-1:0]          access_tag      = '0;
  logic [FLIT_BITS-1:0]         access_wdata    = '0;
  logic                         access_credit;
  logic                         response_valid;
  logic [TAG_BITS-1:0]          response_tag;
  logic [FLIT_BITS-1:0]         response_data;
  logic                         response_credit = 1'b0;
  logic                         applied_valid;
  logic [BARRIER_BITS-1:0]      applied_barrier;

  bre_slice dut (.*);

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  // Float add with the engine's rules: flush to zero, nearest even, one NaN
  function automatic logic [31:0] float_add(input logic [31:0] old_value, input logic [31:0] new_value,
                                            input int fraction_bits);
    int          width;
    logic        sign [2];
    logic [7:0]  exponent [2];
    logic [22:0] fraction [2];
    logic [31:0] value [2];
    logic [31:0] quiet_nan;
    real         operand [2];
    real         sum;
    logic [63:0] bits;
    logic [52:0] mantissa;
    logic [52:0] kept;
    logic [52:0] rest;
    logic [52:0] half;
    int          biased;
    width     = 1 + 8 + fraction_bits;
    quiet_nan = fraction_bits == 23 ? FP32_QNAN : {16'h0, BF16_QNAN};
    value[0]  = old_value;
    value[1]  = new_value;
    for (int index = 0; index < 2; index++) begin
      sign[index]     = value[index][width-1];
      exponent[index] = 8'(value[index] >> fraction_bits);
      fraction[index] = 23'(value[index] & ((32'd1 << fraction_bits) - 1));
      if (exponent[index] == 8'hFF && fraction[index] != 0) begin
        return quiet_nan;
      end
    end
    if (exponent[0] == 8'hFF && exponent[1] == 8'hFF && sign[0] != sign[1]) begin
      return quiet_nan;
    end
    if (exponent[0] == 8'hFF) begin
      return old_value & ((32'd1 << width) - 1);
    end
    if (exponent[1] == 8'hFF) begin
      return new_value & ((32'd1 << width) - 1);
    end
    for (int index = 0; index < 2; index++) begin
      if (exponent[index] == 8'h00) begin
        operand[index] = $bitstoreal({sign[index], 63'd0});
      end else begin
        operand[index] = $bitstoreal({sign[index], 11'(exponent[index] - 127 + 1023),
                                      52'(fraction[index]) << (52 - fraction_bits)});
      end
    end
    sum  = operand[0] + operand[1];
    bits = $realtobits(sum);
    if (bits[62:0] == 63'd0) begin
      return 32'(bits[63]) << (width - 1);
    end
    mantissa = {1'b1, bits[51:0]};
    kept     = mantissa >> (52 - fraction_bits);
    rest     = mantissa & ((53'd1 << (52 - fraction_bits)) - 1);
    half     = 53'd1 << (51 - fraction_bits);
    biased   = int'(bits[62:52]) - 1023 + 127;
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 1;
    end
    if (kept == (53'd1 << (fraction_bits + 1))) begin
      kept   = kept >> 1;
      biased = biased + 1;
    end
    if (biased >= 255) begin
      return (32'(bits[63]) << (width - 1)) | (32'hFF << fraction_bits);
    end
    if (biased <= 0) begin
      return 32'(bits[63]) << (width - 1);
    end
    return (32'(bits[63]) << (width - 1)) | (32'(biased) << fraction_bits)
         | 32'(kept & ((53'd1 << fraction_bits) - 1));
  endfunction

  function automatic logic [31:0] element_result(input logic [2:0] opcode, input logic [31:0] old_value,
                                                 input logic [31:0] new_value);
    case (opcode)
      OP_FADD:  return float_add(old_value, new_value, 23);
      OP_BFADD: return {float_add({16'h0, old_value[31:16]}, {16'h0, new_value[31:16]}, 7)[15:0],
                        float_add({16'h0, old_value[15:0]}, {16'h0, new_value[15:0]}, 7)[15:0]};
      OP_IADD:  return old_value + new_value;
      OP_IMIN:  return $signed(old_value) < $signed(new_value) ? old_value : new_value;
      OP_IMAX:  return $signed(old_value) < $signed(new_value) ? new_value : old_value;
      default:  return old_value;
    endcase
  endfunction

  function automatic logic [WORD_BITS-1:0] word_result(input logic [2:0] opcode, input logic [WORD_BITS-1:0] old_word,
                                                       input logic [WORD_BITS-1:0] new_word);
    logic [WORD_BITS-1:0] result;
    for (int element = 0; element < ELEMENTS; element++) begin
      result[element*32 +: 32] = element_result(opcode, old_word[element*32 +: 32], new_word[element*32 +: 32]);
    end
    return result;
  endfunction

  // ==========================================================================
  // Memory model
  // ==========================================================================

  logic [WORD_BITS-1:0] model [SUBBANKS * 256];
  bit                   known [SUBBANKS * 256];

  function automatic int word_index(input logic [8:0] addr, input int half);
    return ((2 * int'(addr[0]) + half) * 256) + int'(addr[8:1]);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    logic [8:0]   addr;
    logic [2:0]   opcode;
    logic [3:0]   barrier;
    logic [255:0] data;
  } flit_t;

  typedef struct {
    logic         store;
    logic [8:0]   addr;
    logic [1:0]   mask;
    logic [5:0]   tag;
    logic [255:0] wdata;
  } access_t;

  typedef struct {
    logic [5:0]   tag;
    logic [255:0] data;
    bit           checked;
    int           sent;
    int           words [2];
  } load_t;

  typedef struct {
    int         index;
    logic [3:0] barrier;
  } word_t;

  flit_t   reduce_waiting [$];
  access_t access_waiting [$];
  load_t   loads          [$];
  int      applied_cycles [$];
  word_t   words_sent     [$];
  int      outstanding    [SUBBANKS * 256];
  int      latencies      [$];
  int      reduce_credit_cycles [$];
  int      access_credit_cycles [$];
  int      response_cycles      [$];
  int      last_reduce_sent;
  int      last_access_sent;
  int      credit_return_cycles [$];

  int       reduce_credits   = QUEUE_DEPTH;
  int       access_credits   = ACCESS_DEPTH;
  int       landing_credits  = 1;
  int       credits_owed     = 0;
  int       credit_due       [$];
  bit       credit_withheld  = 1'b0;
  int       sent_words       [BARRIERS];
  int       applied_words    [BARRIERS];
  int       next_tag         = 0;
  logic [255:0] last_response;
  int       responses        = 0;
  int       errors           = 0;
  int       passed           = 0;
  int       failed           = 0;
  string    test_name;
  bit       in_reset         = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("  cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // ==========================================================================
  // Drivers and monitors
  // ==========================================================================

  // Outputs are sampled and inputs driven on the falling edge. Tests queue
  // work on the rising edge, so it is sent in the same cycle.
  always @(negedge core_clk) begin
    flit_t   flit;
    access_t access;
    load_t   load;
    word_t   word;

    if (in_reset) begin
      check(!reduce_credit && !access_credit && !response_valid && !applied_valid, "control output high in reset");
      check(response_tag == '0 && response_data == '0 && applied_barrier == '0, "data output high in reset");
    end else begin

      // Credits from the slice
      if (reduce_credit) begin
        reduce_credit_cycles.push_back(cycle);
        reduce_credits = reduce_credits + 1;
        check(reduce_credits <= QUEUE_DEPTH, "reduce credit overflow");
      end
      if (access_credit) begin
        access_credit_cycles.push_back(cycle);
        access_credits = access_credits + 1;
        check(access_credits <= ACCESS_DEPTH, "access credit overflow");
      end

      // Applied words
      // Words are applied in the order they were sent
      if (applied_valid) begin
        applied_words[applied_barrier] = applied_words[applied_barrier] + 1;
        applied_cycles.push_back(cycle);
        check(words_sent.size() > 0, "applied word that was never sent");
        if (words_sent.size() > 0) begin
          word = words_sent.pop_front();
          check(applied_barrier == word.barrier, "applied word out of order");
          outstanding[word.index] = outstanding[word.index] - 1;
        end
      end

      // Load responses
      if (response_valid) begin
        check(landing_credits > 0, "response sent without a credit");
        landing_credits = landing_credits - 1;
        check(loads.size() > 0, "response with no load outstanding");
        if (loads.size() > 0) begin
          load = loads.pop_front();
          check(response_tag == load.tag, $sformatf("response tag %0d, expected %0d", response_tag, load.tag));
          if (load.checked) begin
            check(response_data == load.data, $sformatf("load data %h, expected %h", response_data, load.data));
          end
          latencies.push_back(cycle - load.sent);
        end
        last_response = response_data;
        response_cycles.push_back(cycle);
        responses     = responses + 1;
        credit_due.push_back(cycle + 2);
      end
    end

    // Landing register credit back to the slice
    response_credit <= 1'b0;
    if (credit_due.size() > 0 && !credit_withheld && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      response_credit <= 1'b1;
      landing_credits = landing_credits + 1;
      credit_return_cycles.push_back(cycle);
    end

    // Stores go ahead of reduces sent in the same cycle, as in the slice
    // Loads and stores
    access_valid <= 1'b0;
    if (!in_reset && access_waiting.size() > 0 && access_credits > 0) begin
      access         = access_waiting.pop_front();
      access_credits = access_credits - 1;
      last_access_sent = cycle;
      access_valid   <= 1'b1;
      access_store   <= access.store;
      access_addr    <= access.addr;
      access_mask    <= access.mask;
      access_tag     <= access.tag;
      access_wdata   <= access.wdata;
      if (access.store) begin
        for (int half = 0; half < 2; half++) begin
          if (access.mask[half]) begin
            model[word_index(access.addr, half)] = access.wdata[half*WORD_BITS +: WORD_BITS];
            known[word_index(access.addr, half)] = outstanding[word_index(access.addr, half)] == 0;
          end
        end
      end else begin
        load.tag     = access.tag;
        load.data    = {model[word_index(access.addr, 1)], model[word_index(access.addr, 0)]};
        load.words[0] = word_index(access.addr, 0);
        load.words[1] = word_index(access.addr, 1);
        load.checked = known[load.words[0]] && known[load.words[1]]
                    && outstanding[load.words[0]] == 0 && outstanding[load.words[1]] == 0;
        load.sent    = cycle;
        loads.push_back(load);
      end
    end

    // Reduce flits
    reduce_valid <= 1'b0;
    if (!in_reset && reduce_waiting.size() > 0 && reduce_credits > 0) begin
      flit           = reduce_waiting.pop_front();
      reduce_credits = reduce_credits - 1;
      last_reduce_sent = cycle;
      reduce_valid   <= 1'b1;
      reduce_addr    <= flit.addr;
      reduce_opcode  <= flit.opcode;
      reduce_barrier <= flit.barrier;
      reduce_data    <= flit.data;
      for (int half = 0; half < 2; half++) begin
        int index;
        index              = word_index(flit.addr, half);
        model[index]       = word_result(flit.opcode, model[index], flit.data[half*WORD_BITS +: WORD_BITS]);
        outstanding[index] = outstanding[index] + 1;
        word.index         = index;
        word.barrier       = flit.barrier;
        words_sent.push_back(word);

        // A load and an unfinished reduce to one word may meet in either order
        for (int pending = 0; pending < loads.size(); pending++) begin
          if (loads[pending].words[0] == index || loads[pending].words[1] == index) begin
            loads[pending].checked = 1'b0;
          end
        end
      end
      sent_words[flit.barrier] = sent_words[flit.barrier] + 2;
    end
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic send_reduce(input logic [8:0] addr, input logic [2:0] opcode, input logic [3:0] barrier,
                             input logic [255:0] data);
    flit_t flit;
    flit.addr    = addr;
    flit.opcode  = opcode;
    flit.barrier = barrier;
    flit.data    = data;
    reduce_waiting.push_back(flit);
  endtask

  task automatic send_store(input logic [8:0] addr, input logic [1:0] mask, input logic [255:0] wdata);
    access_t access;
    access.store = 1'b1;
    access.addr  = addr;
    access.mask  = mask;
    access.tag   = '0;
    access.wdata = wdata;
    access_waiting.push_back(access);
  endtask

  task automatic send_load(input logic [8:0] addr);
    access_t access;
    access.store = 1'b0;
    access.addr  = addr;
    access.mask  = 2'b00;
    access.tag   = 6'(next_tag);
    access.wdata = {8{32'h5A5A_A5A5}};
    next_tag     = next_tag + 1;
    access_waiting.push_back(access);
  endtask

  function automatic logic [255:0] random_flit();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[part*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic bit drained();
    int total_sent;
    int total_applied;
    total_sent    = 0;
    total_applied = 0;
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      total_sent    = total_sent + sent_words[barrier];
      total_applied = total_applied + applied_words[barrier];
    end
    return reduce_waiting.size() == 0 && access_waiting.size() == 0 && loads.size() == 0
        && reduce_credits == QUEUE_DEPTH && access_credits == ACCESS_DEPTH && total_sent == total_applied
        && credit_due.size() == 0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_drained(input int limit = 4000);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    check(drained(), "slice did not drain");
    wait_cycles(4);
  endtask

  task automatic load_all(input logic [8:0] first, input int count);
    for (int flit = 0; flit < count; flit++) begin
      send_load(9'(first + flit));
    end
    wait_drained();
  endtask

  task automatic initialize(input logic [8:0] first, input int count);
    for (int flit = 0; flit < count; flit++) begin
      send_store(9'(first + flit), 2'b11, random_flit());
    end
    wait_drained();
  endtask

  task automatic start_test(input string name);
    test_name = name;
    errors    = 0;
    applied_cycles.delete();
    latencies.delete();
    reduce_credit_cycles.delete();
    access_credit_cycles.delete();
    response_cycles.delete();
  endtask

  task automatic finish_test();
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      check(sent_words[barrier] == applied_words[barrier],
            $sformatf("barrier %0d applied %0d words, sent %0d", barrier, applied_words[barrier], sent_words[barrier]));
    end
    if (errors == 0) begin
      passed = passed + 1;
      $display("PASS %s", test_name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  task automatic apply_reset(input int length, input logic [8:0] first, input int count);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    in_reset = 1'b1;
    reduce_waiting.delete();
    access_waiting.delete();
    loads.delete();
    credit_due.delete();
    wait_cycles(length);
    #(period_ns / 4.0);
    core_rst_n      = 1'b1;
    in_reset        = 1'b0;
    reduce_credits  = QUEUE_DEPTH;
    access_credits  = ACCESS_DEPTH;
    landing_credits = 1;
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      sent_words[barrier]    = 0;
      applied_words[barrier] = 0;
    end
    words_sent.delete();
    for (int index = 0; index < SUBBANKS * 256; index++) begin
      outstanding[index] = 0;
    end

    // Writes in flight at the reset may or may not have been made
    for (int flit = 0; flit < count; flit++) begin
      for (int half = 0; half < 2; half++) begin
        known[word_index(9'(first + flit), half)] = 1'b0;
      end
    end
  endtask

  // Spacing of the applied words, in cycles
  function automatic int spacing(input int first, input int second);
    return applied_cycles[second] - applied_cycles[first];
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_store_load();
    logic [255:0] value;
    start_test("store and load, every mask");
    initialize(9'd0, 8);
    load_all(9'd0, 8);
    for (int mask = 0; mask < 4; mask++) begin
      for (int flit = 0; flit < 4; flit++) begin
        send_store(9'(16 * mask + flit), 2'b11, random_flit());
        send_store(9'(16 * mask + flit), 2'(mask), random_flit());
        send_load(9'(16 * mask + flit));
      end
    end
    wait_drained();
    for (int sample = 0; sample < latencies.size(); sample++) begin
      check(latencies[sample] >= LOAD_LATENCY, "load faster than the pipeline");
    end

    // Lone load on an idle slice
    latencies.delete();
    send_load(9'd1);
    wait_drained();
    check(latencies.size() == 1 && latencies[0] == LOAD_LATENCY,
          $sformatf("idle load latency %0d cycles", latencies[0]));
    $display("  MEASURE load_latency_cycles %0d (access_valid to response_valid)", latencies[0]);
    finish_test();
  endtask

  // Port latencies of a lone reduce, store and load on an idle slice
  task automatic test_latency();
    int reduce_applied;
    int credit_latency;
    int store_credit;
    start_test("port latencies on an idle slice");
    initialize(9'd40, 2);
    send_reduce(9'd40, OP_IADD, 4'd1, random_flit());
    wait_drained();
    check(applied_cycles.size() == 2 && reduce_credit_cycles.size() == 1, "reduce events missing");
    reduce_applied = applied_cycles[0] - last_reduce_sent;
    check(reduce_applied == 2 + DISTANCE, $sformatf("reduce applied after %0d cycles", reduce_applied));
    check(applied_cycles[1] - applied_cycles[0] == ELEMENTS / LANES, "second word not one word slot later");
    check(reduce_credit_cycles[0] - last_reduce_sent == 4 + ELEMENTS / LANES, "reduce credit latency");
    $display("  MEASURE reduce_valid to applied_valid %0d and %0d cycles, to reduce_credit %0d cycles",
             reduce_applied, applied_cycles[1] - last_reduce_sent, reduce_credit_cycles[0] - last_reduce_sent);

    access_credit_cycles.delete();
    send_store(9'd41, 2'b11, random_flit());
    wait_drained();
    store_credit = access_credit_cycles[0] - last_access_sent;
    check(access_credit_cycles.size() == 1 && store_credit == 2, "store credit latency");

    // Landing credit: a waiting response goes two cycles after the credit
    credit_withheld = 1'b1;
    response_cycles.delete();
    credit_return_cycles.delete();
    send_load(9'd40);
    send_load(9'd41);
    wait_cycles(12);
    credit_withheld = 1'b0;
    wait_drained();
    check(response_cycles.size() == 2 && credit_return_cycles.size() == 2, "responses missing");
    credit_latency = response_cycles[1] - credit_return_cycles[0];
    check(credit_latency == 2, $sformatf("response %0d cycles after the credit", credit_latency));
    $display("  MEASURE response_credit to response_valid %0d cycles, access_valid to access_credit %0d cycles",
             credit_latency, store_credit);
    finish_test();
  endtask

  task automatic test_rotation();
    int flits;
    int span;
    flits = 32;
    start_test("stream rotating over the sub-banks");
    initialize(9'd64, flits);
    wait_cycles(2);
    for (int flit = 0; flit < flits; flit++) begin
      send_reduce(9'(64 + flit), OP_IADD, 4'd1, random_flit());
    end
    wait_drained();
    span = applied_cycles[applied_cycles.size() - 1] - applied_cycles[0];
    check(span == (2 * flits - 1) * ELEMENTS / LANES,
          $sformatf("%0d words took %0d cycles", 2 * flits, span + 1));
    $display("  MEASURE rotation_cycles_per_word %0.2f", real'(span) / real'(2 * flits - 1));
    load_all(9'd64, flits);
    finish_test();
  endtask

  task automatic test_same_word();
    int words;
    start_test("same-word chain, back to back");
    initialize(9'd100, 4);
    wait_cycles(2);
    for (int flit = 0; flit < 12; flit++) begin
      send_reduce(9'd100, OP_IADD, 4'd2, random_flit());
    end
    wait_drained();
    words = applied_cycles.size();
    for (int word = 2; word < words; word += 2) begin
      check(spacing(word - 2, word) == (LANES == ELEMENTS ? 3 : 4),
            $sformatf("same-word spacing %0d", spacing(word - 2, word)));
    end
    $display("  MEASURE same_word_cycles_per_flit %0.2f", real'(spacing(0, words - 2)) / real'(words / 2 - 1));
    load_all(9'd100, 1);
    finish_test();

    // Same word every second flit: forward into the R capture at four lanes
    start_test("same-word chain, one flit between");
    for (int flit = 0; flit < 12; flit++) begin
      send_reduce(9'd100, OP_IADD, 4'd2, random_flit());
      send_reduce(9'd103, OP_IADD, 4'd3, random_flit());
    end
    wait_drained();
    check(spacing(0, applied_cycles.size() - 1) == (applied_cycles.size() - 1) * ELEMENTS / LANES,
          "stream with one flit between same-word flits did not run at full rate");
    load_all(9'd100, 4);
    finish_test();

    // Same sub-bank, another row: no hold
    start_test("same sub-bank, other row");
    for (int flit = 0; flit < 8; flit++) begin
      send_reduce(9'd100, OP_IADD, 4'd2, random_flit());
      send_reduce(9'd102, OP_IADD, 4'd2, random_flit());
    end
    wait_drained();
    check(spacing(0, applied_cycles.size() - 1) == (applied_cycles.size() - 1) * ELEMENTS / LANES,
          "rows on one sub-bank were held");
    load_all(9'd100, 4);
    finish_test();
  endtask

  // Mixed chains with stores on the same sub-banks, which shift the
  // spacing of same-word pairs through every window
  task automatic test_spacing_mix();
    int          addresses [4];
    int          distance_seen [16];
    int          index;
    addresses = '{9'd120, 9'd121, 9'd122, 9'd124};
    start_test("same-word spacings with stores and loads between");
    initialize(9'd120, 8);
    initialize(9'd200, 8);
    for (int round = 0; round < 60; round++) begin
      index = $urandom_range(0, 3);
      send_reduce(9'(addresses[index]), OP_IADD, 4'(index), random_flit());
      if ($urandom_range(0, 3) == 0) begin
        send_store(9'(200 + $urandom_range(0, 7)), 2'($urandom_range(1, 3)), random_flit());
      end
      if ($urandom_range(0, 4) == 0) begin
        send_load(9'(200 + $urandom_range(0, 7)));
      end
      if ($urandom_range(0, 5) == 0) begin
        wait_cycles($urandom_range(1, 6));
      end
    end
    wait_drained();
    load_all(9'd120, 8);
    load_all(9'd200, 8);
    finish_test();
  endtask

  task automatic test_arithmetic();
    logic [255:0] value;
    logic [31:0]  fp_values [8];
    start_test("FP32, BF16, min, max and unused opcodes");
    fp_values = '{32'h3F80_0000, 32'h3380_0000, 32'h3400_0000, 32'hBF80_0001, 32'h4B80_0001,
                  32'h0040_0000, 32'h7F7F_FFFF, 32'hC0A0_0000};
    initialize(9'd300, 8);

    // Start from 1.0 so ties to even show the order of the chain
    for (int element = 0; element < 8; element++) begin
      value[element*32 +: 32] = 32'h3F80_0000;
    end
    send_store(9'd300, 2'b11, value);
    wait_drained();
    for (int flit = 0; flit < 24; flit++) begin
      for (int element = 0; element < 8; element++) begin
        value[element*32 +: 32] = fp_values[(flit + element) % 8];
      end
      send_reduce(9'd300, OP_FADD, 4'd4, value);
      send_reduce(9'd301, OP_BFADD, 4'd4, random_flit());
      send_reduce(9'(302 + flit % 2), OP_IMIN, 4'd5, random_flit());
      send_reduce(9'd304, OP_IMAX, 4'd5, random_flit());
      send_reduce(9'd305, 3'(5 + flit % 3), 4'd6, random_flit());
    end
    wait_drained();
    load_all(9'd300, 8);
    finish_test();
  endtask

  // D1: a store waits behind a load that has no response room, and a
  // reduce to the stored word is queued behind it
  task automatic test_store_behind_load();
    logic [255:0] stored;
    logic [255:0] operand;
    start_test("store behind a credit-stalled load, same-word reduce queued");
    initialize(9'd340, 4);
    credit_withheld = 1'b1;
    send_load(9'd341);
    send_load(9'd342);
    send_load(9'd343);
    send_load(9'd341);
    wait_cycles(12);
    stored  = random_flit();
    operand = random_flit();
    send_store(9'd340, 2'b11, stored);
    wait_cycles(2);
    send_reduce(9'd340, OP_IADD, 4'd7, operand);
    send_reduce(9'd342, OP_IADD, 4'd7, random_flit());
    wait_cycles(30);
    check(responses > 0, "no response");
    check(applied_words[7] == 0, "reduce applied ahead of the buffered store");
    credit_withheld = 1'b0;
    wait_drained();
    load_all(9'd340, 4);
    finish_test();
  endtask

  // D2: loads to a sub-bank pair that a reduce stream reads and writes every
  // cycle, one load at a time so that no load waits for the landing credit
  task automatic test_load_under_stream();
    int longest;
    start_test("load under a saturating reduce stream on its sub-banks");
    initialize(9'd400, 48);
    wait_cycles(2);
    for (int flit = 0; flit < 80; flit++) begin
      send_reduce(9'(400 + 2 * (flit % 20)), OP_IADD, 4'd8, random_flit());
    end
    wait_cycles(6);
    for (int load = 0; load < 8; load++) begin
      send_load(9'(440 + 2 * load));
      wait_cycles(1);
      while (loads.size() > 0) begin
        wait_cycles(1);
      end
      wait_cycles(load % 3);
    end
    check(reduce_waiting.size() > 0, "reduce stream ended before the loads");
    wait_drained();
    longest = 0;
    for (int sample = 0; sample < latencies.size(); sample++) begin
      longest = latencies[sample] > longest ? latencies[sample] : longest;
    end
    check(longest <= LOAD_LATENCY + ACCESS_WAIT, $sformatf("load waited %0d cycles", longest));
    check(longest > LOAD_LATENCY, "no load met the stream");
    $display("  MEASURE contended_load_latency_cycles %0d (bound %0d)", longest, LOAD_LATENCY + ACCESS_WAIT);
    load_all(9'd400, 48);
    finish_test();
  endtask

  // D3: the landing credit is withheld, then returned
  task automatic test_response_credit();
    int earlier;
    start_test("landing credit withheld and returned");
    initialize(9'd460, 4);
    credit_withheld = 1'b1;
    earlier = responses;
    for (int load = 0; load < 4; load++) begin
      send_load(9'(460 + load));
    end
    wait_cycles(40);
    check(responses == earlier + 1, $sformatf("%0d responses without a credit", responses - earlier));
    credit_withheld = 1'b0;
    wait_drained();
    check(responses == earlier + 4, "responses lost or repeated");
    finish_test();
  endtask

  // Store and reduce to one word at a given offset between their valid
  // cycles. The second word of a flit issues one word slot after the first.
  task automatic test_order_windows();
    logic [127:0] initial_value;
    logic [127:0] stored;
    logic [127:0] operand;
    logic [127:0] result;
    int           index;
    int           slot;
    string        outcome;
    string        expected;
    string        table_line;
    start_test("store and reduce order windows at the ports");
    for (int half = 0; half < 2; half++) begin
      slot       = half * ELEMENTS / LANES;
      index      = word_index(9'd480, half);
      table_line = "";
      for (int offset = -2; offset <= DISTANCE + 3; offset++) begin
        initial_value = random_flit();
        stored        = random_flit();
        operand       = random_flit();
        send_store(9'd480, 2'b11, {initial_value, initial_value});
        wait_drained();
        if (offset < 0) begin
          send_store(9'd480, 2'(1 << half), {stored, stored});
          wait_cycles(-offset);
          send_reduce(9'd480, OP_IADD, 4'd9, {operand, operand});
        end else begin
          send_reduce(9'd480, OP_IADD, 4'd9, {operand, operand});
          wait_cycles(offset);
          send_store(9'd480, 2'(1 << half), {stored, stored});
        end
        wait_drained();
        known[index] = 1'b0;
        send_load(9'd480);
        wait_drained();
        result = last_response[half*128 +: 128];
        if (result == word_result(OP_IADD, stored, operand)) begin
          outcome = "store first";
        end else if (result == stored) begin
          outcome = "reduce first";
        end else if (result == word_result(OP_IADD, initial_value, operand)) begin
          outcome = "store lost";
        end else begin
          outcome = "wrong value";
        end
        if (offset <= 1 + slot) begin
          expected = "store first";
        end else if (offset <= DISTANCE + slot && !ECO_REVISION) begin
          expected = "store lost";
        end else begin
          expected = "reduce first";
        end
        check(outcome == expected, $sformatf("word %0d, store %0d cycles after reduce: %s, expected %s",
                                             half, offset, outcome, expected));
        table_line   = {table_line, $sformatf(" %0d:%s", offset, outcome == "store first" ? "S" :
                                              outcome == "store lost" ? "L" : outcome == "reduce first" ? "R" : "?")};
        model[index] = result;
        known[index] = 1'b1;
      end
      $display("  MEASURE order word %0d (store offset:S store first, L store lost, R reduce first)%s", half, table_line);
    end
    finish_test();
  endtask

  // Scan shift must not write the memories
  task automatic test_scan_shift();
    logic [127:0] kept [4];
    start_test("no memory write in scan shift");
    initialize(9'd520, 2);
    for (int word = 0; word < 4; word++) begin
      kept[word] = model[word_index(9'(520 + word / 2), word % 2)];
    end
    @(negedge core_clk);
    scan_en = 1'b1;
    @(posedge core_clk);
    send_store(9'd520, 2'b11, random_flit());
    send_reduce(9'd521, OP_IADD, 4'd13, random_flit());
    wait_cycles(2 * DISTANCE + 6);
    @(negedge core_clk);
    scan_en = 1'b0;
    wait_drained();
    for (int word = 0; word < 4; word++) begin
      model[word_index(9'(520 + word / 2), word % 2)] = kept[word];
      known[word_index(9'(520 + word / 2), word % 2)] = 1'b1;
    end
    load_all(9'd520, 2);
    finish_test();
  endtask

  task automatic test_reset();
    start_test("reset in mid-traffic, access in the first cycle after");
    for (int phase = 0; phase < 3; phase++) begin
      initialize(9'd500, 12);
      for (int flit = 0; flit < 16; flit++) begin
        send_reduce(9'(500 + flit % 8), OP_IADD, 4'd10, random_flit());
        if (flit % 3 == phase) begin
          send_load(9'(500 + flit % 8));
          send_store(9'(504 + flit % 4), 2'b01, random_flit());
        end
      end
      wait_cycles(4 + 5 * phase);
      apply_reset(1 + phase, 9'd500, 8);

      // First cycle after the reset
      send_store(9'd500, 2'b11, random_flit());
      send_reduce(9'd508, OP_IADD, 4'd11, random_flit());
      send_load(9'd509);
      wait_drained();
      initialize(9'd501, 7);
      for (int flit = 0; flit < 16; flit++) begin
        send_reduce(9'(500 + flit % 8), OP_IADD, 4'd12, random_flit());
      end
      wait_drained();
      load_all(9'd500, 12);
    end
    finish_test();
  endtask

  function automatic bit quiet(input logic [8:0] addr);
    return outstanding[word_index(addr, 0)] == 0 && outstanding[word_index(addr, 1)] == 0
        && access_waiting.size() == 0;
  endfunction

  task automatic test_random();
    logic [8:0] addr;
    start_test("random loads, stores and reduces");
    initialize(9'd0, 32);
    for (int round = 0; round < 400; round++) begin
      addr = 9'($urandom_range(0, 31));
      case ($urandom_range(0, 9))
        0, 1:    if (quiet(addr)) send_store(addr, 2'($urandom_range(0, 3)), random_flit());
        2, 3:    send_load(addr);
        default: send_reduce(addr, 3'($urandom_range(0, 7)), 4'($urandom_range(0, 15)), random_flit());
      endcase
      if ($urandom_range(0, 7) == 0) begin
        wait_cycles($urandom_range(1, 4));
      end
    end
    wait_drained();
    load_all(9'd0, 32);
    finish_test();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      sent_words[barrier]    = 0;
      applied_words[barrier] = 0;
    end
    for (int index = 0; index < SUBBANKS * 256; index++) begin
      known[index]       = 1'b0;
      outstanding[index] = 0;
    end
    core_rst_n = 1'b0;
    in_reset   = 1'b0;
    wait_cycles(2);
    in_reset = 1'b1;
    wait_cycles(3);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    in_reset   = 1'b0;
    wait_cycles(2);

    test_store_load();
    test_latency();
    test_rotation();
    test_same_word();
    test_spacing_mix();
    test_arithmetic();
    test_store_behind_load();
    test_load_under_stream();
    test_response_credit();
    test_order_windows();
    test_scan_shift();
    test_reset();
    test_random();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
