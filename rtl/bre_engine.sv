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

endmodule
