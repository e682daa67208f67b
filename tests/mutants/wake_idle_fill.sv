// Fill side writes only a free pair after a wake

module wake_idle_fill (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_ok,
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  input  logic        accept,
  input  logic        start_read,
  input  logic        take
);

  localparam logic [6:0] LAST_WORD = 7'd90;
  localparam logic [11:0] LAST_SLOT = 12'd2055;
  localparam logic [11:0] DATA_SYMBOLS = 12'd514;
  localparam logic [11:0] CODE_SYMBOLS = 12'd544;
  localparam logic [11:0] BLOCK_DATA = 12'd2056;

  // Count edges since the wake or the last core reset
  logic [1:0] age = '0;
  logic       wake;

  assign wake = age == '0;

  always_ff @(posedge clk) begin
    if (reset)
      age <= 2'd1;
    else if (age != 2'd3)
      age <= age + 2'd1;
  end

  // Clear the fill side at the wake, as the design does
  logic        in_tready;
  logic [9:0]  symbol;
  logic        symbol_valid;
  logic        symbol_ready;
  logic        framer_busy;
  logic [9:0]  code_symbol;
  logic        code_valid;
  logic        encoder_busy;
  logic [1:0]  full;
  logic        interleaver_busy;
  logic        data_ready;
  logic [19:0] pair;

  thp_framer framer (
    .clk          (clk),
    .reset        (reset | wake),
    .ready_ok     (ready_ok),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tready    (in_tready),
    .accept       (accept),
    .full         (full),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .symbol_ready (symbol_ready),
    .busy         (framer_busy)
  );

  thp_rs_encoder encoder (
    .clk          (clk),
    .reset        (reset | wake),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .symbol_ready (symbol_ready),
    .code_symbol  (code_symbol),
    .code_valid   (code_valid),
    .busy         (encoder_busy)
  );

  thp_interleaver interleaver (
    .clk         (clk),
    .reset       (reset | wake),
    .code_symbol (code_symbol),
    .code_valid  (code_valid),
    .full        (full),
    .busy        (interleaver_busy),
    .data_ready  (data_ready),
    .start_read  (start_read),
    .take        (take),
    .pair        (pair)
  );

  // Check that a code symbol never meets a full pair
  always_comb begin
    if (!wake & !reset)
      assert (!code_valid | !full[interleaver.write_pair]);
  end

  // Relate the framer's slot to the symbols the encoder and the interleaver have taken
  logic [11:0] sent;
  logic [11:0] taken;
  logic        behind;

  assign sent = 12'd6 * 12'(interleaver.write_word) + 12'(interleaver.write_slot) + 12'(code_valid);
  assign taken = DATA_SYMBOLS * 12'(interleaver.write_codeword) + ((sent < DATA_SYMBOLS) ? sent : DATA_SYMBOLS);
  assign behind = framer.fill_pair != interleaver.write_pair;

  always_comb begin
    if (!wake) begin
      assert (interleaver.write_word <= LAST_WORD && interleaver.write_slot <= 3'd5);
      assert ((interleaver.write_word != LAST_WORD) | (interleaver.write_slot <= 3'd3));
      assert (encoder.position == ((sent == CODE_SYMBOLS) ? 10'd0 : 10'(sent)));
      assert (symbol_ready == (encoder.position < 10'(DATA_SYMBOLS)));
      assert (framer.slot <= LAST_SLOT && framer.at_trailer == (framer.slot == LAST_SLOT));
      if (!behind) begin
        assert (framer.slot == taken + 12'(symbol_valid));
        if (framer.slot != '0)
          assert (!full[interleaver.write_pair]);
      end else begin
        assert (((taken == BLOCK_DATA - 12'd1) & (framer.slot == '0) & symbol_valid)
                | ((taken == BLOCK_DATA) & (framer.slot == 12'(symbol_valid))));
        assert (!full[interleaver.write_pair]);
        if (framer.slot != '0)
          assert (!full[framer.fill_pair]);
      end
    end
  end

endmodule
