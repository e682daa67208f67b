// Tap-link receiver

module thp_tap_rx #(
  parameter int TAPS = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic ready_ok,
  input  logic [31:0] tap_data,
  input  logic tap_valid,
  input  logic tap_last,
  output logic tap_ready,
  input  logic [1:0] take,
  output logic [1:0] pending_valid,
  output logic [8*TAPS-1:0] pending_taps0,
  output logic [8*TAPS-1:0] pending_taps1,
  output logic [7:0] dropped_gray,
  output logic [7:0] replaced_gray,
  output logic [7:0] applied0_gray,
  output logic [7:0] applied1_gray
);

  localparam int WORDS = (TAPS + 3) / 4;
  localparam int HELD_BITS = 32 * (WORDS - 1);
  localparam int LAST_BITS = 8 * TAPS - HELD_BITS;

  function automatic logic [7:0] gray_increment(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    binary = binary + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  logic [31:0] word;
  logic word_valid;
  logic word_last;
  logic [2:0] position;
  logic discard;
  logic lane;
  logic [HELD_BITS-1:0] held;

  // Follow the synchronizer so that ready falls with the reset
  always_ff @(posedge clk) begin
    tap_ready <= ready_ok;
  end

  // Register the link beside its pins
  always_ff @(posedge clk) begin
    if (reset) begin
      word <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end
    else begin
      word <= tap_data;
      word_valid <= tap_valid & tap_ready;
      word_last <= tap_last;
    end
  end

  // Classify the word against the set length
  logic at_header;
  logic at_end;
  logic accept;
  logic complete;
  logic drop;

  assign at_header = position == 3'd0;
  assign at_end = position == 3'(WORDS);
  assign accept = word_valid & ~discard;
  assign complete = accept & at_end & word_last;
  assign drop = accept & (word_last ^ at_end);

  // Step through the set
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      discard <= 1'b0;
      lane <= 1'b0;
    end
    else if (word_valid) begin
      if (discard) begin
        discard <= ~word_last;
      end
      else if (word_last || at_end) begin
        position <= '0;
        discard <= at_end & ~word_last;
      end
      else begin
        position <= position + 3'd1;
      end
      if (accept && at_header) begin
        lane <= word[0];
      end
    end
  end

  // Hold the tap words before the last one
  for (genvar w = 1; w < WORDS; w++) begin : hold_word
    always_ff @(posedge clk) begin
      if (reset) begin
        held[32*(w-1) +: 32] <= '0;
      end
      else if (accept && position == 3'(w)) begin
        held[32*(w-1) +: 32] <= word;
      end
    end
  end

  // Load a complete set into its lane
  logic [8*TAPS-1:0] new_set;
  logic [1:0] load;

  assign new_set = {word[LAST_BITS-1:0], held};
  assign load[0] = complete & ~lane;
  assign load[1] = complete & lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_taps0 <= '0;
    end
    else if (load[0]) begin
      pending_taps0 <= new_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_taps1 <= '0;
    end
    else if (load[1]) begin
      pending_taps1 <= new_set;
    end
  end

  // Keep a set pending across a take that meets its load
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (reset) begin
        pending_valid[l] <= 1'b0;
      end
      else if (load[l]) begin
        pending_valid[l] <= 1'b1;
      end
      else if (take[l]) begin
        pending_valid[l] <= 1'b0;
      end
    end
  end

  // Count events in Gray code
  logic replace;
  logic [1:0] apply;

  assign replace = |(load & pending_valid & ~take);
  assign apply = take & pending_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_gray <= '0;
      replaced_gray <= '0;
      applied0_gray <= '0;
      applied1_gray <= '0;
    end
    else begin
      if (drop) begin
        dropped_gray <= gray_increment(dropped_gray);
      end
      if (replace) begin
        replaced_gray <= gray_increment(replaced_gray);
      end
      if (apply[0]) begin
        applied0_gray <= gray_increment(applied0_gray);
      end
      if (apply[1]) begin
        applied1_gray <= gray_increment(applied1_gray);
      end
    end
  end

endmodule
