// Precoder quiet state

module precoder_quiet (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,
  input  logic [3:0]   map_level,
  input  logic [1:0]   map_mode,
  input  logic         tap_take,
  input  logic [159:0] pending_taps
);

  localparam int TAPS = 20;
  localparam logic [1:0] QUIET = 2'd0;

  logic [9:0] out_sym;
  logic       out_en;
  logic [1:0] step = '0;

  thp_precoder #(.TAPS(TAPS)) precoder (
    .clk          (clk),
    .reset        (reset),
    .flush        (flush),
    .map_level    (map_level),
    .map_mode     (map_mode),
    .tap_take     (tap_take),
    .pending_taps (pending_taps),
    .out_sym      (out_sym),
    .out_en       (out_en)
  );

  always_ff @(posedge clk) begin
    if (step != 2'd3)
      step <= step + 2'd1;
  end

  // Run three quiet edges from any state
  always @(posedge clk) begin
    assume (map_mode == QUIET);
    if (step == 2'd3) begin
      assert (precoder.d_sum == '0 && precoder.d_carry == '0 && !precoder.loop_active && !precoder.d_enable);
      assert (precoder.y_loop == '0 && precoder.y_fanout == '0 && !precoder.y_enable);
      assert (!precoder.out_en && precoder.out_sym == '0);
      for (int k = 3; k <= TAPS; k++)
        assert (precoder.product_sum[k] == '0 && precoder.product_carry[k] == '0);
    end
  end

endmodule
