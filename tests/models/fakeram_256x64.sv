// SRAM macro model

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  logic [BITS-1:0] memory [WORD_DEPTH];

  // Store a write, return the old word
  // Unlike the kit's model, a write replaces the word and rd_out holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
