// Encoder remainder at rest

module wake_drain_encoder (
  input  logic       clk,
  input  logic       reset,
  input  logic [9:0] symbol,
  input  logic       symbol_valid
);

  localparam int DATA_SYMBOLS = 514;
  localparam int CODE_SYMBOLS = 544;
  localparam int PARITY_SYMBOLS = 30;

  logic       symbol_ready;
  logic [9:0] code_symbol;
  logic       code_valid;
  logic       busy;
  logic       started = 1'b0;

  thp_rs_encoder encoder (
    .clk          (clk),
    .reset        (reset),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .symbol_ready (symbol_ready),
    .code_symbol  (code_symbol),
    .code_valid   (code_valid),
    .busy         (busy)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (reset);
  end

  // Check that the parity shift clears the remainder from the bottom up
  always_comb begin
    if (started) begin
      assert (encoder.position < 10'(CODE_SYMBOLS));
      assert (symbol_ready == (encoder.position < 10'(DATA_SYMBOLS)));
      assert ((encoder.position != '0) | (encoder.remainder == '0));
    end
  end

  for (genvar k = 1; k < PARITY_SYMBOLS; k++) begin : parity
    always_comb begin
      if (started & (encoder.position == 10'(DATA_SYMBOLS + k)))
        assert (encoder.remainder[10*k-1:0] == '0);
    end
  end

endmodule
