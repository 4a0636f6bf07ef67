// ============================================================================
// fakeram_256x128.sv
// Sub-bank SRAM with free read data, for equivalence proofs
// ============================================================================

// The contents are not kept. A read returns read_word and an idle cycle
// returns idle_word, both left undriven here and made inputs that the design
// and its mutant share. That is sound only while both copies write the same
// words and read no address that the other reads differently, so the pins
// that decide this are made outputs and compared.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] read_word;
  logic [127:0] idle_word;

  (* keep *) logic [7:0]   read_address;
  (* keep *) logic         write_enable;
  (* keep *) logic [127:0] written_word;

  assign read_address = addr_in;
  assign write_enable = ce_in & we_in;
  assign written_word = write_enable ? wd_in : '0;

  always_ff @(posedge clk) begin
    rd_out <= ce_in ? read_word : idle_word;
  end

endmodule
