// Interleaver SRAM bank

module thp_sram_256x64 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Capture the word in the cycle after the read
  // The kit's model drives X on rd_out while ce_in is low, so only a read cycle loads read_data.
  always_ff @(posedge clk) begin
    read_pending <= select & ~write;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
