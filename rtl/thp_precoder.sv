// THP precoder

module thp_precoder #(
  parameter int TAPS = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic flush,
  input  logic [3:0] map_level,
  input  logic [1:0] map_mode,
  input  logic tap_take,
  input  logic [8*TAPS-1:0] pending_taps,
  output logic [9:0] out_sym,
  output logic out_en
);

  localparam int LEAD = 32;
  localparam int WIDTH = 17;
  localparam int DIGITS = 5;
  localparam logic [1:0] MODE_ACTIVE = 2'd1;
  localparam logic [1:0] MODE_TRAIN = 2'd2;

  // Recode a symbol into radix-4 picks, four per digit (T, 2T, -T, -2T).
  // Each digit picks the multiple for -digit, so the selected terms sum to -T * y.
  function automatic logic [4*DIGITS-1:0] booth_picks(input logic [9:0] y, input logic enable);
    logic [4*DIGITS-1:0] picks;
    logic high;
    logic middle;
    logic low;
    logic negative;
    logic single;
    logic double;
    for (int j = 0; j < DIGITS; j++) begin
      high = y[2*j+1];
      middle = y[2*j];
      low = (j == 0) ? 1'b0 : y[2*j-1];
      negative = high & ~(middle & low);
      single = middle ^ low;
      double = (high & ~middle & ~low) | (~high & middle & low);
      picks[4*j] = enable & single & negative;
      picks[4*j+1] = enable & double & negative;
      picks[4*j+2] = enable & single & ~negative;
      picks[4*j+3] = enable & double & ~negative;
    end
    return picks;
  endfunction

  // Select a stored multiple for digit j
  function automatic logic [WIDTH-1:0] pick_multiple(
    input logic [3:0] picks,
    input logic signed [7:0] plus,
    input logic signed [8:0] minus,
    input int j
  );
    logic signed [9:0] selected;
    selected = ({10{picks[0]}} & 10'(plus))
             | ({10{picks[1]}} & {plus[7], plus, 1'b0})
             | ({10{picks[2]}} & 10'(minus))
             | ({10{picks[3]}} & {minus, 1'b0});
    return WIDTH'(selected) << (2 * j);
  endfunction

  // Select a multiple for digit j and invert it for -T and -2T.
  // The +1 that completes the negation goes in at bit 2j of a separate vector.
  function automatic logic [WIDTH-1:0] pick_negated(
    input logic [3:0] picks,
    input logic signed [7:0] tap_value,
    input int j
  );
    logic signed [9:0] magnitude;
    logic negate;
    negate = picks[2] | picks[3];
    magnitude = ({10{picks[0] | picks[2]}} & 10'(tap_value))
              | ({10{picks[1] | picks[3]}} & {tap_value[7], tap_value, 1'b0});
    return (WIDTH'(magnitude) ^ {WIDTH{negate}}) << (2 * j);
  endfunction

  // Compress three vectors to {carry, sum}
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Reduce five partial products and two early vectors to carry-save.
  // The early vectors enter late in the tree since they arrive well before the picks.
  function automatic logic [2*WIDTH-1:0] reduce(
    input logic [DIGITS*WIDTH-1:0] partial,
    input logic [WIDTH-1:0] early_first,
    input logic [WIDTH-1:0] early_second
  );
    logic [2*WIDTH-1:0] row_a;
    logic [2*WIDTH-1:0] row_b;
    logic [2*WIDTH-1:0] row_c;
    logic [2*WIDTH-1:0] row_d;
    row_a = compress(partial[0 +: WIDTH], partial[WIDTH +: WIDTH], partial[2*WIDTH +: WIDTH]);
    row_b = compress(partial[3*WIDTH +: WIDTH], partial[4*WIDTH +: WIDTH], early_first);
    row_c = compress(row_a[0 +: WIDTH], row_a[WIDTH +: WIDTH], row_b[0 +: WIDTH]);
    row_d = compress(row_c[0 +: WIDTH], row_c[WIDTH +: WIDTH], row_b[WIDTH +: WIDTH]);
    return compress(row_d[0 +: WIDTH], row_d[WIDTH +: WIDTH], early_second);
  endfunction

  logic history_clear;
  logic clear_loop;
  logic [LEAD:0] swap_step;
  logic [8*TAPS-1:0] staging;
  logic signed [7:0] staged [1:TAPS];
  logic signed [7:0] loop_plus [1:2];
  logic signed [8:0] loop_minus [1:2];
  logic signed [7:0] tap [3:TAPS];
  logic [WIDTH-1:0] product_sum [3:TAPS];
  logic [WIDTH-1:0] product_carry [3:TAPS];
  logic [WIDTH-1:0] chain [4:TAPS];
  logic [WIDTH-1:0] d_sum;
  logic [WIDTH-1:0] d_carry;
  logic loop_active;
  logic d_enable;
  logic y_enable;
  (* keep *) logic [9:0] y_loop;
  (* keep *) logic [9:0] y_fanout;

  assign history_clear = reset | flush;

  // Track the swap after the take edge
  always_ff @(posedge clk) begin
    if (reset) begin
      swap_step <= '0;
      staging <= '0;
    end
    else begin
      swap_step <= {swap_step[LEAD-1:0], tap_take};
      if (tap_take) begin
        staging <= pending_taps;
      end
    end
  end

  always_comb begin
    for (int k = 1; k <= TAPS; k++) begin
      staged[k] = staging[8*k-1 -: 8];
    end
  end

  // Switch each tap for the cycle that forms its product with y[B-k].
  // Symbol B enters the map register LEAD edges after the take edge, and tap k
  // meets y[B-k] in the cycle that starts LEAD+2-k edges after it.
  always_ff @(posedge clk) begin
    for (int k = 1; k <= 2; k++) begin
      if (reset) begin
        loop_plus[k] <= '0;
        loop_minus[k] <= '0;
      end
      else if (swap_step[LEAD+1-k]) begin
        loop_plus[k] <= staged[k];
        loop_minus[k] <= -9'(staged[k]);
      end
    end
    for (int k = 3; k <= TAPS; k++) begin
      if (reset) begin
        tap[k] <= '0;
      end
      else if (swap_step[LEAD+1-k]) begin
        tap[k] <= staged[k];
      end
    end
  end

  // Delay the clear for the consumers of the Y copies
  always_ff @(posedge clk) begin
    clear_loop <= history_clear;
  end

  // Form the older products in carry-save.
  // Products and chain hold negated sums, so D needs no inversion or correction.
  logic [4*DIGITS-1:0] fanout_picks;
  logic [WIDTH-1:0] fanout_correction;

  assign fanout_picks = booth_picks(y_fanout, 1'b1);

  always_comb begin
    fanout_correction = '0;
    for (int j = 0; j < DIGITS; j++) begin
      fanout_correction[2*j] = fanout_picks[4*j+2] | fanout_picks[4*j+3];
    end
  end

  for (genvar k = 3; k <= TAPS; k++) begin : product_stage
    logic [DIGITS*WIDTH-1:0] partial;
    logic [2*WIDTH-1:0] row_a;
    logic [2*WIDTH-1:0] row_b;
    logic [2*WIDTH-1:0] row_c;
    logic [2*WIDTH-1:0] row_d;

    always_comb begin
      for (int j = 0; j < DIGITS; j++) begin
        partial[j*WIDTH +: WIDTH] = pick_negated(fanout_picks[4*j +: 4], tap[k], j);
      end
    end

    assign row_a = compress(partial[0 +: WIDTH], partial[WIDTH +: WIDTH], partial[2*WIDTH +: WIDTH]);
    assign row_b = compress(partial[3*WIDTH +: WIDTH], partial[4*WIDTH +: WIDTH], fanout_correction);
    assign row_c = compress(row_a[0 +: WIDTH], row_a[WIDTH +: WIDTH], row_b[0 +: WIDTH]);
    assign row_d = compress(row_c[0 +: WIDTH], row_c[WIDTH +: WIDTH], row_b[WIDTH +: WIDTH]);

    always_ff @(posedge clk) begin
      if (history_clear || clear_loop) begin
        product_sum[k] <= '0;
        product_carry[k] <= '0;
      end
      else begin
        product_sum[k] <= row_d[0 +: WIDTH];
        product_carry[k] <= row_d[WIDTH +: WIDTH];
      end
    end
  end

  // Accumulate the transposed chain
  for (genvar k = 4; k <= TAPS; k++) begin : chain_stage
    logic [WIDTH-1:0] older;

    if (k == TAPS) begin : oldest
      assign older = '0;
    end
    else begin : inner
      assign older = chain[k+1];
    end

    always_ff @(posedge clk) begin
      if (history_clear) begin
        chain[k] <= '0;
      end
      else begin
        chain[k] <= older + product_sum[k] + product_carry[k];
      end
    end
  end

  // Fold the input symbol, the chain and the T_2 product into D
  logic feedback_on;
  logic symbol_on;
  logic [4:0] level;
  logic [WIDTH-1:0] input_term;
  logic [WIDTH-1:0] mask;
  logic [DIGITS*WIDTH-1:0] second_partial;
  logic [4*DIGITS-1:0] second_picks;
  logic [2*WIDTH-1:0] early_first;
  logic [2*WIDTH-1:0] early_second;
  logic [2*WIDTH-1:0] d_next;

  assign feedback_on = (map_mode == MODE_ACTIVE) && !clear_loop;
  assign symbol_on = (map_mode == MODE_ACTIVE) || (map_mode == MODE_TRAIN);
  assign level = {~map_level[3], map_level[2:0], 1'b1};
  assign input_term = symbol_on ? {level, 12'd63} : '0;
  assign mask = {WIDTH{feedback_on}};

  assign second_picks = booth_picks(y_loop, feedback_on);

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      second_partial[j*WIDTH +: WIDTH] = pick_multiple(second_picks[4*j +: 4], loop_plus[2], loop_minus[2], j);
    end
  end

  assign early_first = compress(input_term, chain[4] & mask, product_sum[3] & mask);
  assign early_second = compress(early_first[0 +: WIDTH], early_first[WIDTH +: WIDTH], product_carry[3] & mask);
  assign d_next = reduce(second_partial, early_second[0 +: WIDTH], early_second[WIDTH +: WIDTH]);

  always_ff @(posedge clk) begin
    if (history_clear) begin
      d_sum <= '0;
      d_carry <= '0;
      loop_active <= 1'b0;
      d_enable <= 1'b0;
    end
    else begin
      d_sum <= d_next[0 +: WIDTH];
      d_carry <= d_next[WIDTH +: WIDTH];
      loop_active <= map_mode == MODE_ACTIVE;
      d_enable <= symbol_on;
    end
  end

  // Close the loop with the T_1 product
  logic [4*DIGITS-1:0] first_picks;
  logic [DIGITS*WIDTH-1:0] first_partial;
  logic [2*WIDTH-1:0] loop_pair;
  logic [WIDTH-1:0] loop_total;

  assign first_picks = booth_picks(y_loop, loop_active);

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      first_partial[j*WIDTH +: WIDTH] = pick_multiple(first_picks[4*j +: 4], loop_plus[1], loop_minus[1], j);
    end
  end

  assign loop_pair = reduce(first_partial, d_sum, d_carry);
  assign loop_total = loop_pair[0 +: WIDTH] + loop_pair[WIDTH +: WIDTH];

  // Load both Y copies without a reset term, to keep the loop free of it.
  // A clear reaches them one edge later through D and loop_active, and
  // clear_loop blanks their consumers for that one cycle.
  // The keep on each process stops synthesis from merging the two copies.
  (* keep *) always_ff @(posedge clk) begin
    y_loop <= loop_total[WIDTH-1:7];
  end

  (* keep *) always_ff @(posedge clk) begin
    y_fanout <= loop_total[WIDTH-1:7];
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (history_clear) begin
      y_enable <= 1'b0;
      out_en <= 1'b0;
    end
    else begin
      y_enable <= d_enable;
      out_en <= y_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (history_clear || clear_loop) begin
      out_sym <= '0;
    end
    else begin
      out_sym <= y_fanout;
    end
  end

endmodule
