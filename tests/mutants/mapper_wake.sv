// Mapper wake miter

module mapper_wake (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_start,
  input  logic [1:0]  block_mode,
  input  logic        block_data,
  input  logic [19:0] pair
);

  localparam logic [1:0] SLEEP = 2'd0;
  localparam logic [5:0] WAKE_STEP = 6'd7;
  localparam logic [5:0] START_STEP = 6'd41;

  logic [5:0] step = '0;
  logic       clear;
  logic       cleared_take;
  logic [3:0] cleared_level;
  logic [1:0] cleared_mode;
  logic       kept_take;
  logic [3:0] kept_level;
  logic [1:0] kept_mode;

  assign clear = step == WAKE_STEP;

  // Clear one copy at the wake, as the design does, and leave the other as the mutant does
  thp_mapper cleared (
    .clk         (clk),
    .reset       (reset | clear),
    .block_start (block_start),
    .block_mode  (block_mode),
    .block_data  (block_data),
    .pair        (pair),
    .take        (cleared_take),
    .map_level   (cleared_level),
    .map_mode    (cleared_mode)
  );

  thp_mapper kept (
    .clk         (clk),
    .reset       (reset),
    .block_start (block_start),
    .block_mode  (block_mode),
    .block_data  (block_data),
    .pair        (pair),
    .take        (kept_take),
    .map_level   (kept_level),
    .map_mode    (kept_mode)
  );

  always_ff @(posedge clk) begin
    if (step != 6'd63)
      step <= step + 6'd1;
  end

  // Start both copies in the same state with a SLEEP block, then follow the lane control
  // Six quiet edges pass before the gate closes, and the block starts 34 edges after the clear.
  always @(posedge clk) begin
    assume (!block_data || block_mode == 2'd1);
    if (step == '0) begin
      assume (cleared.map_level == kept.map_level && cleared.map_mode == kept.map_mode);
      assume (cleared.data == kept.data && cleared.phase == kept.phase);
      assume (cleared.pattern == kept.pattern && cleared.take == kept.take);
      assume (block_start && block_mode == SLEEP && !block_data);
    end else if (step < START_STEP) begin
      assume (!block_start);
    end else if (step == START_STEP) begin
      assume (block_start);
    end
  end

  // Compare the outputs on every edge and the whole state after the block start
  always @(posedge clk) begin
    assert (cleared_take == kept_take);
    assert (cleared_level == kept_level);
    assert (cleared_mode == kept_mode);
    if (step != '0 && step <= START_STEP)
      assert (cleared_mode == SLEEP && kept_mode == SLEEP);
    if (step > START_STEP) begin
      assert (cleared.data == kept.data && cleared.phase == kept.phase);
      assert (cleared.pattern == kept.pattern);
    end
  end

endmodule
