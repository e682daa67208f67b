// Precoder wake miter

module precoder_wake (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   map_level,
  input  logic [1:0]   map_mode,
  input  logic         tap_take,
  input  logic [159:0] pending_taps
);

  localparam int TAPS = 20;
  localparam logic [4:0] SETTLED = 5'd16;
  localparam logic [1:0] QUIET = 2'd0;

  logic       clear;
  logic [9:0] cleared_sym;
  logic       cleared_en;
  logic [9:0] kept_sym;
  logic       kept_en;

  // Flush one copy at the wake, as the design does, and leave the other as the mutant does
  thp_precoder #(.TAPS(TAPS)) cleared (
    .clk          (clk),
    .reset        (reset),
    .flush        (reset | clear),
    .map_level    (map_level),
    .map_mode     (map_mode),
    .tap_take     (tap_take),
    .pending_taps (pending_taps),
    .out_sym      (cleared_sym),
    .out_en       (cleared_en)
  );

  thp_precoder #(.TAPS(TAPS)) kept (
    .clk          (clk),
    .reset        (reset),
    .flush        (reset),
    .map_level    (map_level),
    .map_mode     (map_mode),
    .tap_take     (tap_take),
    .pending_taps (pending_taps),
    .out_sym      (kept_sym),
    .out_en       (kept_en)
  );

  // Count edges from the wake
  logic [5:0] step = '0;
  logic [4:0] since;

  always_ff @(posedge clk) begin
    if (step != 6'd63)
      step <= step + 6'd1;
  end

  assign since = 5'(step - 6'd1);
  assign clear = step == '0;

  // Start both copies in the same quiet state, with any chain and taps
  always @(posedge clk) begin
    if (step == '0) begin
      assume (cleared.swap_step == kept.swap_step);
      assume (cleared.staging == kept.staging);
      for (int k = 1; k <= 2; k++) begin
        assume (cleared.loop_plus[k] == kept.loop_plus[k]);
        assume (cleared.loop_minus[k] == kept.loop_minus[k]);
      end
      for (int k = 3; k <= TAPS; k++) begin
        assume (cleared.tap[k] == kept.tap[k]);
        assume (cleared.product_sum[k] == '0 && cleared.product_carry[k] == '0);
        assume (kept.product_sum[k] == '0 && kept.product_carry[k] == '0);
      end
      for (int k = 4; k <= TAPS; k++)
        assume (cleared.chain[k] == kept.chain[k]);
      assume (cleared.clear_loop == kept.clear_loop);
      assume (cleared.d_sum == '0 && cleared.d_carry == '0 && !cleared.loop_active && !cleared.d_enable);
      assume (kept.d_sum == '0 && kept.d_carry == '0 && !kept.loop_active && !kept.d_enable);
      assume (cleared.y_loop == '0 && cleared.y_fanout == '0 && !cleared.y_enable);
      assume (kept.y_loop == '0 && kept.y_fanout == '0 && !kept.y_enable);
      assume (!cleared.out_en && cleared.out_sym == '0);
      assume (!kept.out_en && kept.out_sym == '0);
    end

    // Hold the mapper quiet through the drain
    if (step <= 6'd1 + 6'(SETTLED))
      assume (map_mode == QUIET);
  end

  // Compare the outputs on every edge and the whole state once drained
  always @(posedge clk) begin
    assert (cleared_sym == kept_sym);
    assert (cleared_en == kept_en);

    // Carry the drain from edge to edge
    if (step != '0 && since < SETTLED) begin
      assert (cleared.swap_step == kept.swap_step);
      assert (cleared.staging == kept.staging);
      for (int k = 1; k <= 2; k++) begin
        assert (cleared.loop_plus[k] == kept.loop_plus[k]);
        assert (cleared.loop_minus[k] == kept.loop_minus[k]);
      end
      assert ((since == '0) ? cleared.clear_loop : (cleared.clear_loop == kept.clear_loop));
      assert (cleared.d_sum == '0 && cleared.d_carry == '0 && !cleared.loop_active && !cleared.d_enable);
      assert (kept.d_sum == '0 && kept.d_carry == '0 && !kept.loop_active && !kept.d_enable);
      assert (cleared.y_loop == '0 && cleared.y_fanout == '0 && !cleared.y_enable);
      assert (kept.y_loop == '0 && kept.y_fanout == '0 && !kept.y_enable);
      for (int k = 3; k <= TAPS; k++) begin
        assert (cleared.tap[k] == kept.tap[k]);
        assert (cleared.product_sum[k] == '0 && cleared.product_carry[k] == '0);
        assert (kept.product_sum[k] == '0 && kept.product_carry[k] == '0);
      end
      for (int k = 4; k <= TAPS; k++) begin
        assert (cleared.chain[k] == '0);
        if (32'(k) + 32'(since) >= TAPS)
          assert (kept.chain[k] == '0);
      end
    end

    if (step != '0 && since == SETTLED) begin
      assert (cleared.swap_step == kept.swap_step);
      assert (cleared.staging == kept.staging);
      for (int k = 1; k <= 2; k++) begin
        assert (cleared.loop_plus[k] == kept.loop_plus[k]);
        assert (cleared.loop_minus[k] == kept.loop_minus[k]);
      end
      for (int k = 3; k <= TAPS; k++) begin
        assert (cleared.tap[k] == kept.tap[k]);
        assert (cleared.product_sum[k] == kept.product_sum[k] && cleared.product_carry[k] == kept.product_carry[k]);
      end
      for (int k = 4; k <= TAPS; k++)
        assert (cleared.chain[k] == kept.chain[k]);
      assert (cleared.clear_loop == kept.clear_loop);
      assert (cleared.d_sum == kept.d_sum && cleared.d_carry == kept.d_carry);
      assert (cleared.loop_active == kept.loop_active && cleared.d_enable == kept.d_enable);
      assert (cleared.y_loop == kept.y_loop && cleared.y_fanout == kept.y_fanout);
      assert (cleared.y_enable == kept.y_enable);
    end
  end

endmodule
