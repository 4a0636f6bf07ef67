// ============================================================================
// bre_engine.sv
// Bulk-reduction engine top level
// ============================================================================

module bre_engine
  import bre_pkg::*;
(
  // Clocks, resets and test
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out,

  // Network ingress
  input  logic                          net_in_valid,
  output logic                          net_in_ready,
  input  logic [ADDR_BITS-1:0]          net_in_addr,
  input  logic [OPCODE_BITS-1:0]        net_in_opcode,
  input  logic [BARRIER_BITS-1:0]       net_in_barrier,
  input  logic [FLIT_BITS-1:0]          net_in_data,

  // Network egress
  output logic                          net_out_credit_valid,
  output logic [2:0]                    net_out_credit_count,
  output logic                          net_out_done_valid,
  output logic [BARRIER_BITS-1:0]       net_out_done_barrier,

  // Load/store unit
  input  logic                          lsu_req_valid,
  output logic                          lsu_req_ready,
  input  logic [KIND_BITS-1:0]          lsu_req_kind,
  input  logic [ADDR_BITS-1:0]          lsu_req_addr,
  input  logic [MASK_BITS-1:0]          lsu_req_mask,
  input  logic [TAG_BITS-1:0]           lsu_req_tag,
  input  logic [FLIT_BITS-1:0]          lsu_req_wdata,
  output logic                          lsu_rsp_valid,
  output logic [TAG_BITS-1:0]           lsu_rsp_tag,
  output logic [FLIT_BITS-1:0]          lsu_rsp_rdata,
  output logic                          lsu_done_valid,
  output logic [BARRIER_BITS-1:0]       lsu_done_barrier,

  // AHB-Lite register port
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic fabric_reset_n;
  logic fabric_core_reset_n;

  bre_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .synced_rst_n (core_reset_n)
  );

  bre_reset_sync u_fabric_reset_sync (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_n),
    .test_mode    (test_mode),
    .synced_rst_n (fabric_reset_n)
  );

  // The fabric side's own view of the core reset, for the register port
  bre_reset_sync u_fabric_core_reset_sync (
    .clk          (fabric_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .synced_rst_n (fabric_core_reset_n)
  );

  // Closes the register port's ready as fabric_rst_n falls, placed beside
  // that pin like the core ports' synchronizers below
  logic ahb_port_open;

  bre_reset_sync u_ahb_port_reset_sync (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_n),
    .test_mode    (test_mode),
    .synced_rst_n (ahb_port_open)
  );

  // The synchronizer output can fall anywhere in the cycle, so no flop takes
  // it as a reset. Two more flops give top_reset_n, which every top flop and
  // clock gate enable uses, so all of them are cleared at the same edge.
  logic reset_delayed_n;
  logic top_reset_n;
  logic net_port_open;
  logic lsu_port_open;
  logic lsu_response_open;

  bre_sync u_core_reset_delay (
    .clk (core_clk),
    .d   (core_reset_n),
    .q   (reset_delayed_n)
  );

  assign top_reset_n = test_mode ? core_rst_n : reset_delayed_n;

  // Ports and event outputs close as core_rst_n falls and open as
  // top_reset_n is released. They take a second synchronizer rather than
  // core_reset_n, because after a short pulse core_reset_n can rise before
  // top_reset_n has cleared the top. Each synchronizer is placed beside the
  // pins that it closes, since one flop cannot reach both edges within the
  // port budgets. lsu_rsp_valid takes one of its own, because it lies 113 um
  // east of lsu_req_ready and lsu_done_valid, and one flop with its buffer
  // and test-mode gate missed the budget between them (r31: -86.7 ps at SS).
  bre_reset_sync u_net_port_core_reset_sync (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .synced_rst_n (net_port_open)
  );

  bre_reset_sync u_lsu_port_core_reset_sync (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .synced_rst_n (lsu_port_open)
  );

  bre_reset_sync u_lsu_response_reset_sync (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .synced_rst_n (lsu_response_open)
  );

  // Each slice gets its own reset register, placed beside it, and sees the
  // reset one cycle after the top. The keep attribute stops synthesis from
  // merging the eight equal registers.
  logic [SLICES-1:0] slice_reset_n;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_reset_n[slice] <= top_reset_n;
    end
  end

  // ==========================================================================
  // Network ingress
  // ==========================================================================

  logic                    head_valid;
  logic [ADDR_BITS-1:0]    head_addr;
  logic [OPCODE_BITS-1:0]  head_opcode;
  logic [BARRIER_BITS-1:0] head_barrier;
  logic [FLIT_BITS-1:0]    head_data;
  logic                    head_taken;
  logic                    ingress_busy;

  bre_ingress u_ingress (
    .core_clk       (core_clk),
    .core_reset_n   (top_reset_n),
    .port_open      (net_port_open),
    .scan_en        (scan_en),
    .net_in_valid   (net_in_valid),
    .net_in_ready   (net_in_ready),
    .net_in_addr    (net_in_addr),
    .net_in_opcode  (net_in_opcode),
    .net_in_barrier (net_in_barrier),
    .net_in_data    (net_in_data),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_opcode    (head_opcode),
    .head_barrier   (head_barrier),
    .head_data      (head_data),
    .head_taken     (head_taken),
    .busy           (ingress_busy)
  );

  // ==========================================================================
  // LSU port
  // ==========================================================================

  logic                                access_request;
  logic                                access_store;
  logic [ADDR_BITS-1:0]                access_addr;
  logic [MASK_BITS-1:0]                access_mask;
  logic [TAG_BITS-1:0]                 access_tag;
  logic [FLIT_BITS-1:0]                access_wdata;
  logic                                access_taken;
  logic [BARRIERS-1:0]                 arm_select;
  logic [ARM_BYTES_BITS-5:0]           arm_units;
  logic                                kind_error;
  logic                                arm_error;
  logic [SLICES-1:0]                   response_valid;
  logic [SLICES-1:0][TAG_BITS-1:0]     response_tag;
  logic [SLICES-1:0][FLIT_BITS-1:0]    response_data;
  logic [SLICES-1:0]                   response_credit;
  logic                                lsu_busy;
  logic                                response_event;

  bre_lsu_port u_lsu_port (
    .core_clk        (core_clk),
    .core_reset_n    (top_reset_n),
    .port_open       (lsu_port_open),
    .scan_en         (scan_en),
    .lsu_req_valid   (lsu_req_valid),
    .lsu_req_ready   (lsu_req_ready),
    .lsu_req_kind    (lsu_req_kind),
    .lsu_req_addr    (lsu_req_addr),
    .lsu_req_mask    (lsu_req_mask),
    .lsu_req_tag     (lsu_req_tag),
    .lsu_req_wdata   (lsu_req_wdata),
    .access_request  (access_request),
    .access_store    (access_store),
    .access_addr     (access_addr),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_taken    (access_taken),
    .arm_select      (arm_select),
    .arm_units       (arm_units),
    .kind_error      (kind_error),
    .arm_error       (arm_error),
    .response_valid  (response_valid),
    .response_tag    (response_tag),
    .response_data   (response_data),
    .response_credit (response_credit),
    .lsu_rsp_valid   (response_event),
    .lsu_rsp_tag     (lsu_rsp_tag),
    .lsu_rsp_rdata   (lsu_rsp_rdata),
    .busy            (lsu_busy)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [SLICES-1:0]                 reduce_valid;
  logic [1:0][SLICE_ADDR_BITS-1:0]   row_addr;
  logic [1:0][OPCODE_BITS-1:0]       row_opcode;
  logic [1:0][BARRIER_BITS-1:0]      row_barrier;
  logic [1:0][FLIT_BITS-1:0]         row_data;
  logic [SLICES-1:0]                 reduce_credit;
  logic [SLICES-1:0]                 access_valid;
  logic [SLICES-1:0]                 access_credit;
  logic [3:0]                        applied_words;
  logic                              opcode_error;
  logic [ADDR_BITS-1:0]              opcode_error_addr;
  logic                              crossbar_busy;

  bre_crossbar u_crossbar (
    .core_clk          (core_clk),
    .core_reset_n      (top_reset_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_addr         (head_addr),
    .head_opcode       (head_opcode),
    .head_barrier      (head_barrier),
    .head_data         (head_data),
    .head_taken        (head_taken),
    .reduce_valid      (reduce_valid),
    .row_addr          (row_addr),
    .row_opcode        (row_opcode),
    .row_barrier       (row_barrier),
    .row_data          (row_data),
    .reduce_credit     (reduce_credit),
    .access_request    (access_request),
    .access_slice      (access_addr[ADDR_BITS-SLICE_ADDR_BITS-1:0]),
    .access_taken      (access_taken),
    .access_valid      (access_valid),
    .access_credit     (access_credit),
    .applied_words     (applied_words),
    .opcode_error      (opcode_error),
    .opcode_error_addr (opcode_error_addr),
    .busy              (crossbar_busy)
  );

  // ==========================================================================
  // Slices, north row
  // ==========================================================================

  logic [SLICES-1:0]                   applied_valid;
  logic [SLICES-1:0][BARRIER_BITS-1:0] applied_barrier;

  bre_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[6:0]),
    .scan_out        (scan_out[6:0]),
    .reduce_valid    (reduce_valid[0]),
    .reduce_addr     (row_addr[0]),
    .reduce_opcode   (row_opcode[0]),
    .reduce_barrier  (row_barrier[0]),
    .reduce_data     (row_data[0]),
    .reduce_credit   (reduce_credit[0]),
    .access_valid    (access_valid[0]),
    .access_store    (access_store),
    .access_addr     (access_addr[ADDR_BITS-1:ADDR_BITS-SLICE_ADDR_BITS]),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_credit   (access_credit[0]),
    .response_valid  (response_valid[0]),
    .response_tag    (response_tag[0]),
    .response_data   (response_data[0]),
    .response_credit (response_credit[0]),
    .applied_valid   (applied_valid[0]),
    .applied_barrier (applied_barrier[0])
  );

  bre_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:7]),
    .scan_out        (scan_out[13:7]),
    .reduce_valid    (reduce_valid[1]),
    .reduce_addr     (row_addr[0]),
    .reduce_opcode   (row_opcode[0]),
    .reduce_barrier  (row_barrier[0]),
    .reduce_data     (row_data[0]),
    .reduce_credit   (reduce_credit[1]),
    .access_valid    (access_valid[1]),
    .access_store    (access_store),
    .access_addr     (access_addr[ADDR_BITS-1:ADDR_BITS-SLICE_ADDR_BITS]),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_credit   (access_credit[1]),
    .response_valid  (response_valid[1]),
    .response_tag    (response_tag[1]),
    .response_data   (response_data[1]),
    .response_credit (response_credit[1]),
    .applied_valid   (applied_valid[1]),
    .applied_barrier (applied_barrier[1])
  );

  bre_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[20:14]),
    .scan_out        (scan_out[20:14]),
    .reduce_valid    (reduce_valid[2]),
    .reduce_addr     (row_addr[0]),
    .reduce_opcode   (row_opcode[0]),
    .reduce_barrier  (row_barrier[0]),
    .reduce_data     (row_data[0]),
    .reduce_credit   (reduce_credit[2]),
    .access_valid    (access_valid[2]),
    .access_store    (access_store),
    .access_addr     (access_addr[ADDR_BITS-1:ADDR_BITS-SLICE_ADDR_BITS]),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_credit   (access_credit[2]),
    .response_valid  (response_valid[2]),
    .response_tag    (response_tag[2]),
    .response_data   (response_data[2]),
    .response_credit (response_credit[2]),
    .applied_valid   (applied_valid[2]),
    .applied_barrier (applied_barrier[2])
  );

  bre_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:21]),
    .scan_out        (scan_out[27:21]),
    .reduce_valid    (reduce_valid[3]),
    .reduce_addr     (row_addr[0]),
    .reduce_opcode   (row_opcode[0]),
    .reduce_barrier  (row_barrier[0]),
    .reduce_data     (row_data[0]),
    .reduce_credit   (reduce_credit[3]),
    .access_valid    (access_valid[3]),
    .access_store    (access_store),
    .access_addr     (access_addr[ADDR_BITS-1:ADDR_BITS-SLICE_ADDR_BITS]),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_credit   (access_credit[3]),
    .response_valid  (response_valid[3]),
    .response_tag    (response_tag[3]),
    .response_data   (response_data[3]),
    .response_credit (response_credit[3]),
    .applied_valid   (applied_valid[3]),
    .applied_barrier (applied_barrier[3])
  );

  // ==========================================================================
  // Slices, south row
  // ==========================================================================

  bre_slice u_slice4 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[34:28]),
    .scan_out        (scan_out[34:28]),
    .reduce_valid    (reduce_valid[4]),
    .reduce_addr     (row_addr[1]),
    .reduce_opcode   (row_opcode[1]),
    .reduce_barrier  (row_barrier[1]),
    .reduce_data     (row_data[1]),
    .reduce_credit   (reduce_credit[4]),
    .access_valid    (access_valid[4]),
    .access_store    (access_store),
    .access_addr     (access_addr[ADDR_BITS-1:ADDR_BITS-SLICE_ADDR_BITS]),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_credit   (access_credit[4]),
    .response_valid  (response_valid[4]),
    .response_tag    (response_tag[4]),
    .response_data   (response_data[4]),
    .response_credit (response_credit[4]),
    .applied_valid   (applied_valid[4]),
    .applied_barrier (applied_barrier[4])
  );

  bre_slice u_slice5 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[41:35]),
    .scan_out        (scan_out[41:35]),
    .reduce_valid    (reduce_valid[5]),
    .reduce_addr     (row_addr[1]),
    .reduce_opcode   (row_opcode[1]),
    .reduce_barrier  (row_barrier[1]),
    .reduce_data     (row_data[1]),
    .reduce_credit   (reduce_credit[5]),
    .access_valid    (access_valid[5]),
    .access_store    (access_store),
    .access_addr     (access_addr[ADDR_BITS-1:ADDR_BITS-SLICE_ADDR_BITS]),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_credit   (access_credit[5]),
    .response_valid  (response_valid[5]),
    .response_tag    (response_tag[5]),
    .response_data   (response_data[5]),
    .response_credit (response_credit[5]),
    .applied_valid   (applied_valid[5]),
    .applied_barrier (applied_barrier[5])
  );

  bre_slice u_slice6 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[48:42]),
    .scan_out        (scan_out[48:42]),
    .reduce_valid    (reduce_valid[6]),
    .reduce_addr     (row_addr[1]),
    .reduce_opcode   (row_opcode[1]),
    .reduce_barrier  (row_barrier[1]),
    .reduce_data     (row_data[1]),
    .reduce_credit   (reduce_credit[6]),
    .access_valid    (access_valid[6]),
    .access_store    (access_store),
    .access_addr     (access_addr[ADDR_BITS-1:ADDR_BITS-SLICE_ADDR_BITS]),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_credit   (access_credit[6]),
    .response_valid  (response_valid[6]),
    .response_tag    (response_tag[6]),
    .response_data   (response_data[6]),
    .response_credit (response_credit[6]),
    .applied_valid   (applied_valid[6]),
    .applied_barrier (applied_barrier[6])
  );

  bre_slice u_slice7 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[55:49]),
    .scan_out        (scan_out[55:49]),
    .reduce_valid    (reduce_valid[7]),
    .reduce_addr     (row_addr[1]),
    .reduce_opcode   (row_opcode[1]),
    .reduce_barrier  (row_barrier[1]),
    .reduce_data     (row_data[1]),
    .reduce_credit   (reduce_credit[7]),
    .access_valid    (access_valid[7]),
    .access_store    (access_store),
    .access_addr     (access_addr[ADDR_BITS-1:ADDR_BITS-SLICE_ADDR_BITS]),
    .access_mask     (access_mask),
    .access_tag      (access_tag),
    .access_wdata    (access_wdata),
    .access_credit   (access_credit[7]),
    .response_valid  (response_valid[7]),
    .response_tag    (response_tag[7]),
    .response_data   (response_data[7]),
    .response_credit (response_credit[7]),
    .applied_valid   (applied_valid[7]),
    .applied_barrier (applied_barrier[7])
  );

  // Top chains are stitched by the flow
  assign scan_out[ENGINE_SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Barriers
  // ==========================================================================

  logic                                net_post_valid;
  logic [BARRIER_BITS-1:0]             net_post_barrier;
  logic [BARRIERS-1:0]                 armed;
  logic [BARRIERS-1:0][COUNT_BITS-1:0] counts;
  logic [31:0]                         applied_total;
  logic [31:0]                         completed_total;
  logic                                barriers_busy;
  logic                                lsu_done_event;

  bre_barriers u_barriers (
    .core_clk         (core_clk),
    .core_reset_n     (top_reset_n),
    .applied_valid    (applied_valid),
    .applied_barrier  (applied_barrier),
    .arm_select       (arm_select),
    .arm_units        (arm_units),
    .lsu_done_valid   (lsu_done_event),
    .lsu_done_barrier (lsu_done_barrier),
    .net_post_valid   (net_post_valid),
    .net_post_barrier (net_post_barrier),
    .armed            (armed),
    .counts           (counts),
    .applied_words    (applied_words),
    .applied_total    (applied_total),
    .completed_total  (completed_total),
    .busy             (barriers_busy)
  );

  // ==========================================================================
  // Network egress
  // ==========================================================================

  logic credit_event;
  logic net_done_event;

  bre_egress u_egress (
    .core_clk             (core_clk),
    .core_reset_n         (top_reset_n),
    .entry_freed          (head_taken),
    .post_valid           (net_post_valid),
    .post_barrier         (net_post_barrier),
    .net_out_credit_valid (credit_event),
    .net_out_credit_count (net_out_credit_count),
    .net_out_done_valid   (net_done_event),
    .net_out_done_barrier (net_out_done_barrier)
  );

  // ==========================================================================
  // Event outputs
  // ==========================================================================

  // Events are held off with the ports, so none leaves between the fall of
  // core_rst_n and the edge at which top_reset_n clears their registers.
  assign lsu_rsp_valid        = response_event & lsu_response_open;
  assign lsu_done_valid       = lsu_done_event & lsu_port_open;
  assign net_out_credit_valid = credit_event & net_port_open;
  assign net_out_done_valid   = net_done_event & net_port_open;

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic busy;

  assign busy = ingress_busy | lsu_busy | crossbar_busy | barriers_busy | net_done_event;

  bre_ahb_regs u_ahb_regs (
    .fabric_clk          (fabric_clk),
    .fabric_reset_n      (fabric_reset_n),
    .fabric_core_reset_n (fabric_core_reset_n),
    .port_open           (ahb_port_open),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .core_clk            (core_clk),
    .core_reset_n        (top_reset_n),
    .opcode_error        (opcode_error),
    .opcode_error_addr   (opcode_error_addr),
    .kind_error          (kind_error),
    .arm_error           (arm_error),
    .busy                (busy),
    .armed               (armed),
    .counts              (counts),
    .applied_total       (applied_total),
    .completed_total     (completed_total)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checked only while the ports are open. The top's reset passes through
  // flops without a reset of their own, so its state is not defined in the
  // first edges of a power-up reset, while the port synchronizers are
  // cleared at once.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit_check
    reduce_credit_bound : assert property (@(posedge core_clk) disable iff (!net_port_open) u_crossbar.reduce_credits[slice] <= 3'(QUEUE_DEPTH));
    access_credit_bound : assert property (@(posedge core_clk) disable iff (!net_port_open) u_crossbar.access_credits[slice] <= 2'(ACCESS_DEPTH));
  end

endmodule
