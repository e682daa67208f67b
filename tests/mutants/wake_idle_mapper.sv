// Mapper idle after a block without data

module wake_idle_mapper (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_start,
  input  logic [1:0]  block_mode,
  input  logic        block_data,
  input  logic [19:0] pair
);

  localparam logic [1:0] SLEEP = 2'd0;

  logic       take;
  logic [3:0] map_level;
  logic [1:0] map_mode;

  thp_mapper kept (
    .clk         (clk),
    .reset       (reset),
    .block_start (block_start),
    .block_mode  (block_mode),
    .block_data  (block_data),
    .pair        (pair),
    .take        (take),
    .map_level   (map_level),
    .map_mode    (map_mode)
  );

  // Note whether the last block start loaded SLEEP without data, or a reset came after it
  logic quiet = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      quiet <= 1'b1;
    else if (block_start)
      quiet <= (block_mode == SLEEP) & !block_data;
  end

  // Check that the mapper holds SLEEP without data and without a take
  always_comb begin
    if (quiet)
      assert ((map_mode == SLEEP) & !kept.data & !take & (map_level == '0));
  end

endmodule
