// ============================================================================
// bre_slice.sv
// Bank slice partition: four sub-banks and reduce pipeline
// ============================================================================

module bre_slice
  import bre_pkg::*;
(
  // Clock, reset and test
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // Network reduces from the crossbar
  input  logic                         reduce_valid,
  input  logic [SLICE_ADDR_BITS-1:0]   reduce_addr,
  input  logic [OPCODE_BITS-1:0]       reduce_opcode,
  input  logic [BARRIER_BITS-1:0]      reduce_barrier,
  input  logic [FLIT_BITS-1:0]         reduce_data,
  output logic                         reduce_credit,

  // LSU loads and stores
  input  logic                         access_valid,
  input  logic                         access_store,
  input  logic [SLICE_ADDR_BITS-1:0]   access_addr,
  input  logic [MASK_BITS-1:0]         access_mask,
  input  logic [TAG_BITS-1:0]          access_tag,
  input  logic [FLIT_BITS-1:0]         access_wdata,
  output logic                         access_credit,

  // Load responses to the landing register
  output logic                         response_valid,
  output logic [TAG_BITS-1:0]          response_tag,
  output logic [FLIT_BITS-1:0]         response_data,
  input  logic                         response_credit,

  // Applied words to the barriers
  output logic                         applied_valid,
  output logic [BARRIER_BITS-1:0]      applied_barrier
);

  logic rst_n;

  assign rst_n    = core_rst_n;
  assign scan_out = '0;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic                      head_valid;
  logic [1:0]                head_subbank;
  logic [SUBBANKS-1:0]       head_onehot;
  logic [ROW_BITS-1:0]       head_row;
  logic                      head_half;
  logic [1:0]                head_entry;
  logic                      advance_valid;
  logic [1:0]                advance_subbank;
  logic [ROW_BITS-1:0]       advance_row;
  logic                      issue;
  logic [1:0]                read_entry;
  logic [READ_GROUPS-1:0]    read_half;
  logic                      release_entry;
  logic [WORD_BITS-1:0]      read_data;
  logic [OPCODE_BITS-1:0]    read_opcode;
  logic [BARRIER_BITS-1:0]   read_barrier;

  bre_request_queue u_queue (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reduce_valid    (reduce_valid),
    .reduce_addr     (reduce_addr),
    .reduce_opcode   (reduce_opcode),
    .reduce_barrier  (reduce_barrier),
    .reduce_data     (reduce_data),
    .reduce_credit   (reduce_credit),
    .head_valid      (head_valid),
    .head_subbank    (head_subbank),
    .head_onehot     (head_onehot),
    .head_row        (head_row),
    .head_half       (head_half),
    .head_entry      (head_entry),
    .issue           (issue),
    .advance_valid   (advance_valid),
    .advance_subbank (advance_subbank),
    .advance_row     (advance_row),
    .read_entry      (read_entry),
    .read_half       (read_half),
    .release_entry   (release_entry),
    .read_data       (read_data),
    .read_opcode     (read_opcode),
    .read_barrier    (read_barrier)
  );

  // ==========================================================================
  // Access buffer and load responses
  // ==========================================================================

  logic                      load_room;
  logic                      request;
  logic                      request_store;
  logic [SUBBANKS-1:0]       request_subbanks;
  logic [ROW_BITS-1:0]       request_row;
  logic                      request_select;
  logic [TAG_BITS-1:0]       request_tag;
  logic [FLIT_BITS-1:0]      store_data;
  logic                      grant;
  logic [SUBBANKS-1:0]       store_pending;
  logic                      load_issue;
  logic [FLIT_BITS-1:0]      read_low;
  logic [FLIT_BITS-1:0]      read_high;

  bre_access u_access (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_store     (access_store),
    .access_addr      (access_addr),
    .access_mask      (access_mask),
    .access_tag       (access_tag),
    .access_wdata     (access_wdata),
    .access_credit    (access_credit),
    .load_room        (load_room),
    .request          (request),
    .request_store    (request_store),
    .request_subbanks (request_subbanks),
    .request_row      (request_row),
    .request_select   (request_select),
    .request_tag      (request_tag),
    .store_data       (store_data),
    .grant            (grant),
    .store_pending    (store_pending)
  );

  assign load_issue = grant && !request_store;

  bre_response u_response (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_issue      (load_issue),
    .load_select     (request_select),
    .load_tag        (request_tag),
    .load_room       (load_room),
    .read_low        (read_low),
    .read_high       (read_high),
    .response_valid  (response_valid),
    .response_tag    (response_tag),
    .response_data   (response_data),
    .response_credit (response_credit)
  );

  // ==========================================================================
  // Arbitration and stage control
  // ==========================================================================

  logic [SUBBANKS-1:0]               sram_enable;
  logic [SUBBANKS-1:0]               sram_write;
  logic [SUBBANKS-1:0][ROW_BITS-1:0] sram_addr;
  logic [SUBBANKS-1:0]               read_select;
  logic [SUBBANKS-1:0]               write_select;
  logic                              operand_load;
  logic                              operand_new_load;
  logic                              operand_from_write;
  logic                              lane_valid;
  logic                              lane_pair;
  logic                              lane_forward;
  logic                              result_load;

  bre_issue u_issue (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_subbank       (head_subbank),
    .head_onehot        (head_onehot),
    .head_row           (head_row),
    .head_half          (head_half),
    .head_entry         (head_entry),
    .advance_valid      (advance_valid),
    .advance_subbank    (advance_subbank),
    .advance_row        (advance_row),
    .issue              (issue),
    .read_entry         (read_entry),
    .read_half          (read_half),
    .release_entry      (release_entry),
    .read_barrier       (read_barrier),
    .request            (request),
    .request_store      (request_store),
    .request_subbanks   (request_subbanks),
    .request_row        (request_row),
    .store_pending      (store_pending),
    .grant              (grant),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_addr          (sram_addr),
    .read_select        (read_select),
    .write_select       (write_select),
    .operand_load       (operand_load),
    .operand_new_load   (operand_new_load),
    .operand_from_write (operand_from_write),
    .lane_valid         (lane_valid),
    .lane_pair          (lane_pair),
    .lane_forward       (lane_forward),
    .result_load        (result_load),
    .applied_valid      (applied_valid),
    .applied_barrier    (applied_barrier)
  );

  // ==========================================================================
  // Sub-banks
  // ==========================================================================

  logic [WORD_BITS-1:0] write_data;
  logic [WORD_BITS-1:0] sram_rdata [SUBBANKS];

  for (genvar subbank = 0; subbank < SUBBANKS; subbank++) begin : g_subbank
    logic [WORD_BITS-1:0] store_word;
    logic [WORD_BITS-1:0] wdata;

    assign store_word = subbank % 2 == 0 ? store_data[WORD_BITS-1:0] : store_data[FLIT_BITS-1:WORD_BITS];
    assign wdata      = write_select[subbank] ? write_data : store_word;

    bre_sram u_sram (
      .clk    (core_clk),
      .enable (sram_enable[subbank]),
      .write  (sram_write[subbank]),
      .addr   (sram_addr[subbank]),
      .wdata  (wdata),
      .rdata  (sram_rdata[subbank])
    );
  end

  assign read_low  = {sram_rdata[1], sram_rdata[0]};
  assign read_high = {sram_rdata[3], sram_rdata[2]};

  // ==========================================================================
  // R stage operand registers
  // ==========================================================================

  logic [WORD_BITS-1:0]   read_word;
  logic [WORD_BITS-1:0]   operand_old;
  logic [WORD_BITS-1:0]   operand_new;
  logic [OPCODE_BITS-1:0] operand_opcode;
  logic                   old_enable;
  logic                   new_enable;
  logic                   old_clk;
  logic                   new_clk;

  always_comb begin
    read_word = '0;
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      if (read_select[subbank]) begin
        read_word = read_word | sram_rdata[subbank];
      end
    end
  end

  assign old_enable = operand_load || !rst_n;
  assign new_enable = operand_new_load || !rst_n;

  bre_clock_gate u_old_gate (
    .clk         (core_clk),
    .enable      (old_enable),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  bre_clock_gate u_new_gate (
    .clk         (core_clk),
    .enable      (new_enable),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge old_clk) begin
    operand_old <= operand_from_write ? write_data : read_word;
  end

  always_ff @(posedge new_clk) begin
    operand_new    <= read_data;
    operand_opcode <= read_opcode;
  end

  // ==========================================================================
  // Adder lanes
  // ==========================================================================

  localparam int PAIR_BITS = LANES * ELEMENT_BITS;

  logic [PAIR_BITS-1:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ELEMENT_BITS-1:0] old_element;
    logic [ELEMENT_BITS-1:0] new_element;
    logic [ELEMENT_BITS-1:0] forward_element;

    if (LANES == ELEMENTS) begin : g_direct
      assign old_element = operand_old[lane*ELEMENT_BITS +: ELEMENT_BITS];
      assign new_element = operand_new[lane*ELEMENT_BITS +: ELEMENT_BITS];
    end else begin : g_paired
      assign old_element = lane_pair ? operand_old[(lane+LANES)*ELEMENT_BITS +: ELEMENT_BITS]
                                     : operand_old[lane*ELEMENT_BITS +: ELEMENT_BITS];
      assign new_element = lane_pair ? operand_new[(lane+LANES)*ELEMENT_BITS +: ELEMENT_BITS]
                                     : operand_new[lane*ELEMENT_BITS +: ELEMENT_BITS];
    end

    assign forward_element = write_data[lane*ELEMENT_BITS +: ELEMENT_BITS];

    bre_lane u_lane (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .valid       (lane_valid),
      .opcode      (operand_opcode),
      .operand_old (lane_forward ? forward_element : old_element),
      .operand_new (new_element),
      .result      (lane_result[lane*ELEMENT_BITS +: ELEMENT_BITS])
    );
  end

  // ==========================================================================
  // W stage write data
  // ==========================================================================

  if (LANES == ELEMENTS) begin : g_write_four
    assign write_data = lane_result;
  end else begin : g_write_two
    logic                 result_enable;
    logic                 result_clk;
    logic [PAIR_BITS-1:0] result_low;

    assign result_enable = result_load || !rst_n;

    bre_clock_gate u_result_gate (
      .clk         (core_clk),
      .enable      (result_enable),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    // First element pair, held while the second finishes
    always_ff @(posedge result_clk) begin
      result_low <= lane_result;
    end

    assign write_data = {lane_result, result_low};
  end

endmodule
