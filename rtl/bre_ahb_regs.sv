// ============================================================================
// bre_ahb_regs.sv
// AHB-Lite register slave and core registers
// ============================================================================

module bre_ahb_regs
  import bre_pkg::*;
(
  // Fabric clock and resets
  input  logic                                fabric_clk,
  input  logic                                fabric_reset_n,
  input  logic                                fabric_core_reset_n,
  input  logic                                port_open,

  // AHB-Lite slave
  input  logic                                ahb_hsel,
  input  logic [11:0]                         ahb_haddr,
  input  logic [1:0]                          ahb_htrans,
  input  logic                                ahb_hwrite,
  input  logic [2:0]                          ahb_hsize,
  input  logic [31:0]                         ahb_hwdata,
  input  logic                                ahb_hready,
  output logic [31:0]                         ahb_hrdata,
  output logic                                ahb_hreadyout,
  output logic                                ahb_hresp,

  // Core clock and reset
  input  logic                                core_clk,
  input  logic                                core_reset_n,

  // Core events
  input  logic                                opcode_error,
  input  logic [ADDR_BITS-1:0]                opcode_error_addr,
  input  logic                                kind_error,
  input  logic                                arm_error,

  // Core state
  input  logic                                busy,
  input  logic [BARRIERS-1:0]                 armed,
  input  logic [BARRIERS-1:0][COUNT_BITS-1:0] counts,
  input  logic [31:0]                         applied_total,
  input  logic [31:0]                         completed_total
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE     = 32'h4252_4501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(BARRIERS), 8'(SLICES), 8'(LANES)};

  // Word indices, byte offset divided by four
  localparam logic [9:0] ID_WORD         = 10'd0;
  localparam logic [9:0] CONFIG_WORD     = 10'd1;
  localparam logic [9:0] STATUS_WORD     = 10'd2;
  localparam logic [9:0] COMPLETED_WORD  = 10'd6;
  localparam logic [9:0] COUNT_WORD      = 10'd16;

  localparam logic [4:0] STATUS_INDEX     = 5'd2;
  localparam logic [4:0] ERROR_INDEX      = 5'd3;
  localparam logic [4:0] ERROR_ADDR_INDEX = 5'd4;
  localparam logic [4:0] APPLIED_INDEX    = 5'd5;
  localparam logic [4:0] COMPLETED_INDEX  = 5'd6;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic [9:0] word;
  logic       address_phase;
  logic       well_formed;
  logic       fabric_register;
  logic       core_register;

  assign word            = ahb_haddr[11:2];
  assign address_phase   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign well_formed     = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign fabric_register = (word == ID_WORD) | (word == CONFIG_WORD);
  assign core_register   = ((word >= STATUS_WORD) & (word <= COMPLETED_WORD)) | (word[9:4] == COUNT_WORD[9:4]);

  // ==========================================================================
  // Fabric slave
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    ERROR_LAST,
    CROSSING
  } slave_state_t;

  slave_state_t state;
  logic         ready;
  logic [4:0]   held_index;
  logic         held_write;
  logic         done;
  logic [31:0]  done_rdata;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      state         <= IDLE;
      ready         <= 1'b0;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (state)
        IDLE: begin
          ready         <= 1'b1;
          ahb_hresp     <= 1'b0;
          ahb_hrdata    <= '0;
          if (address_phase) begin
            if (well_formed & fabric_register) begin
              if (!ahb_hwrite) begin
                ahb_hrdata <= (word == ID_WORD) ? ID_VALUE : CONFIG_VALUE;
              end
            end else if (well_formed & core_register & fabric_core_reset_n) begin
              ready         <= 1'b0;
              state         <= CROSSING;
            end else begin
              ready         <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= ERROR_LAST;
            end
          end
        end
        ERROR_LAST: begin
          ready         <= 1'b1;
          state         <= IDLE;
        end
        CROSSING: begin
          if (done) begin
            ready         <= 1'b1;
            ahb_hrdata    <= held_write ? '0 : done_rdata;
            state         <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The bus waits while the slave is in reset. port_open falls with
  // fabric_rst_n, so a reset pulse that spans no edge of fabric_clk still
  // holds the next address phase off until the slave can take it; the
  // registered ready alone would stay high through such a pulse. HREADYOUT
  // is low in reset, not high as AHB-Lite prefers, so that a master already
  // out of reset cannot start a transfer that the slave would not see.
  assign ahb_hreadyout = ready & port_open;

  always_ff @(posedge fabric_clk) begin
    if (state == IDLE) begin
      held_index <= word[4:0];
      held_write <= ahb_hwrite;
    end
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic        core_access;
  logic [4:0]  core_index;
  logic        core_write;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  bre_cdc u_cdc (
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_reset_n),
    .launch         (state == CROSSING),
    .launch_index   (held_index),
    .launch_write   (held_write),
    .launch_wdata   (ahb_hwdata),
    .done           (done),
    .done_rdata     (done_rdata),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .core_access    (core_access),
    .core_index     (core_index),
    .core_write     (core_write),
    .core_wdata     (core_wdata),
    .core_rdata     (core_rdata)
  );

  // ==========================================================================
  // Core registers
  // ==========================================================================

  logic [2:0]           error_flags;
  logic [2:0]           error_clear;
  logic [ADDR_BITS-1:0] error_addr;

  assign error_clear = (core_access & core_write & (core_index == ERROR_INDEX)) ? core_wdata[2:0] : 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error_flags <= '0;
      error_addr  <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {arm_error, kind_error, opcode_error};
      if (opcode_error & (~error_flags[0] | error_clear[0])) begin
        error_addr <= opcode_error_addr;
      end
    end
  end

  // ==========================================================================
  // Core read
  // ==========================================================================

  logic [COUNT_BITS-1:0] count;

  assign count = counts[core_index[3:0]];

  always_comb begin
    if (core_index[4]) begin
      core_rdata = {{(32 - COUNT_BITS){count[COUNT_BITS-1]}}, count};
    end else begin
      case (core_index)
        STATUS_INDEX:     core_rdata = {15'd0, busy, armed};
        ERROR_INDEX:      core_rdata = {29'd0, error_flags};
        ERROR_ADDR_INDEX: core_rdata = {20'd0, error_addr};
        APPLIED_INDEX:    core_rdata = applied_total;
        COMPLETED_INDEX:  core_rdata = completed_total;
        default:          core_rdata = '0;
      endcase
    end
  end

endmodule
