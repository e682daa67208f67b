// Lane control wake checks

module lane_ctrl_wake (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] request,
  input  logic       pending_valid,
  input  logic       framer_busy,
  input  logic       encoder_busy,
  input  logic       interleaver_busy,
  input  logic       data_ready
);

  localparam logic [1:0] SLEEP = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [12:0] WAKE_SYMBOL = 13'd5405;
  localparam logic [12:0] DECISION = 13'd5407;
  localparam logic [12:0] LAST_SYMBOL = 13'd5439;
  localparam logic [12:0] CLOSE_SYMBOL = 13'd6;
  localparam logic [5:0] QUIET_EDGES = 6'd33;
  localparam logic [5:0] SATURATED = 6'd63;

  logic       tap_take;
  logic       gate_enable;
  logic       lane_reset;
  logic [1:0] state;
  logic [7:0] blocks_gray;
  logic       accept;
  logic       start_read;
  logic       block_start;
  logic [1:0] block_mode;
  logic       block_data;

  thp_lane_ctrl control (
    .clk              (clk),
    .reset            (reset),
    .request          (request),
    .pending_valid    (pending_valid),
    .framer_busy      (framer_busy),
    .encoder_busy     (encoder_busy),
    .interleaver_busy (interleaver_busy),
    .data_ready       (data_ready),
    .tap_take         (tap_take),
    .gate_enable      (gate_enable),
    .lane_reset       (lane_reset),
    .state            (state),
    .blocks_gray      (blocks_gray),
    .accept           (accept),
    .start_read       (start_read),
    .block_start      (block_start),
    .block_mode       (block_mode),
    .block_data       (block_data)
  );

  // Follow the wake and the mode that the mapper last loaded
  logic [5:0] since_wake = SATURATED;
  logic [5:0] since_start = SATURATED;
  logic [1:0] start_mode;
  logic       start_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      since_wake <= SATURATED;
      since_start <= SATURATED;
      start_mode <= SLEEP;
      start_data <= 1'b0;
    end else begin
      if (control.clear)
        since_wake <= '0;
      else if (since_wake != SATURATED)
        since_wake <= since_wake + 6'd1;

      if (gate_enable & block_start) begin
        since_start <= '0;
        start_mode <= block_mode;
        start_data <= block_data;
      end else if (gate_enable & (since_start != SATURATED)) begin
        since_start <= since_start + 6'd1;
      end
    end
  end

  logic [12:0] count;
  logic        closing;

  assign count = control.count;
  assign closing = gate_enable & (state == SLEEP) & (count == CLOSE_SYMBOL);

  always @(posedge clk) begin
    if (!reset) begin
      // Keep the gate open and the block running for the quiet edges after a wake
      if (since_wake < QUIET_EDGES)
        assert (gate_enable & !block_start);
      if (control.clear)
        assert ((state == SLEEP) & (start_mode == SLEEP) & !start_data);

      // Close the gate only after quiet edges of a block without data
      if (closing)
        assert ((start_mode == SLEEP) & !start_data & (since_start >= 6'd6));

      // Support the induction
      assert (count <= LAST_SYMBOL);
      assert (!control.decided | (count == DECISION));
      assert (gate_enable | ((state == SLEEP) & (block_mode == SLEEP) & !block_start & (count <= CLOSE_SYMBOL + 13'd1)));
      assert (!gate_enable | (block_start == (count == LAST_SYMBOL)));
      assert (start_mode == state);
      assert ((start_mode == ACTIVE) | !start_data);
      assert ((block_mode == ACTIVE) | !block_data);
      assert (!gate_enable | (count >= DECISION) | (block_mode == state));
      if (gate_enable & (count < 13'd60))
        assert ((since_start == SATURATED) | (since_start == 6'(count)));
      if (since_wake <= 6'd33)
        assert (gate_enable & (count == WAKE_SYMBOL + 13'd1 + 13'(since_wake)) & (state == SLEEP));
    end
  end

endmodule
