// Lane control outputs in the clear cycle

module wake_idle_lane (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] request,
  input  logic       pending_valid,
  input  logic       framer_busy,
  input  logic       encoder_busy,
  input  logic       interleaver_busy,
  input  logic       data_ready
);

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

  // Check the inputs that the lane units sample at the clearing edge
  always @(posedge clk) begin
    if (!reset) begin
      if (control.clear)
        assert (gate_enable & !accept & !start_read & !block_start);

      // Close the gate only at an edge without accept, so the framer's in_tready sleeps low
      if (gate_enable & (state == 2'd0) & (control.count == 13'd6))
        assert (!accept);

      // Support the induction
      if (!gate_enable)
        assert ((state == 2'd0) & !start_read & !block_start);
    end
  end

endmodule
