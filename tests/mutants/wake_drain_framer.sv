// Framer bit buffer at rest

module wake_drain_framer (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_ok,
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  input  logic        accept,
  input  logic [1:0]  full,
  input  logic        symbol_ready
);

  logic       in_tready;
  logic [9:0] symbol;
  logic       symbol_valid;
  logic       busy;
  logic       started = 1'b0;

  thp_framer framer (
    .clk          (clk),
    .reset        (reset),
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

  // Take the trailer at once, as the lane proof shows for the encoder
  always_comb begin
    assume (!framer.at_trailer | !symbol_valid | symbol_ready);
  end

  // Keep the buffer clear above its fill level
  always_comb begin
    if (started)
      assert ((framer.bits >> framer.count) == '0);
  end

  // Support the framer's own checks
  always_comb begin
    if (started) begin
      assert (!in_tready | (3'(framer.queue_count) + 3'(framer.port_ready) <= 3'd1));
      assert (!framer.port_ready | (framer.queue_count <= 2'd1));
      assert (framer.queue_count <= 2'd2);
      assert (!framer.closing | framer.frame_open);
      assert (!framer.frame_open | !(framer.last_in_buffer | framer.ended) | (framer.queue_count != '0));
      assert (!framer.frame_open | (framer.queue_count != 2'd1) | !framer.head_last);
      assert (!framer.frame_open | (framer.queue_count != 2'd2) | !framer.tail_last);
    end
  end

endmodule
