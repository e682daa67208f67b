// Interleaver reads only written words after a wake

module wake_idle_written (
  input  logic       clk,
  input  logic       reset,
  input  logic [9:0] code_symbol,
  input  logic       code_valid,
  input  logic       start_read,
  input  logic       take
);

  localparam logic [6:0] LAST_WORD = 7'd90;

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

  // Clear the interleaver at the wake, as the design does
  logic [1:0]  full;
  logic        busy;
  logic        data_ready;
  logic [19:0] pair;

  thp_interleaver cleared (
    .clk         (clk),
    .reset       (reset | wake),
    .code_symbol (code_symbol),
    .code_valid  (code_valid),
    .full        (full),
    .busy        (busy),
    .data_ready  (data_ready),
    .start_read  (start_read),
    .take        (take),
    .pair        (pair)
  );

  // Track one location, any bank and address
  logic [1:0] tracked_bank;
  logic [7:0] tracked_address;

  always_ff @(posedge clk) begin
    tracked_bank <= tracked_bank;
    tracked_address <= tracked_address;
  end

  // Note a write of the tracked location at a macro edge after the wake
  // The pins of the wake cycle still hold the state from before the wake, so that edge does not count.
  logic written = 1'b0;
  logic select;
  logic write;
  logic at_tracked;

  assign select = cleared.bank_select[tracked_bank];
  assign write = cleared.bank_write[tracked_bank];
  assign at_tracked = cleared.bank_address[tracked_bank] == tracked_address;

  always_ff @(posedge clk) begin
    if (reset)
      written <= 1'b0;
    else if (!wake & select & write & at_tracked)
      written <= 1'b1;
  end

  // Take the interleaver's checks on its inputs, which the fill and read runs prove for the cleared lane
  always_comb begin
    if (!wake & !reset) begin
      assume (!code_valid | !full[cleared.write_pair]);
      assume (!cleared.issue_first | full[cleared.read_pair]);
    end
  end

  // Prove that a read finds the tracked location written, and the checks on the banks and the fetch
  always_comb begin
    if (!wake & !reset) begin
      assert (!(select & !write & at_tracked) | written);
      assert ((cleared.write_hit & cleared.read_hit) == '0);
      assert (!cleared.read_first[0] | full[cleared.fetch_pair]);
    end
  end

  // Support the induction with the write position and the read side's range
  logic       in_block;
  logic       passed;
  logic       covered;

  assign in_block = tracked_address[6:0] <= LAST_WORD;
  assign passed = {cleared.write_codeword, cleared.write_word} > {tracked_bank[0], tracked_address};
  assign covered = written | (select & write & at_tracked);

  always_comb begin
    if (!wake) begin
      assert (cleared.write_word <= LAST_WORD && cleared.write_slot <= 3'd5);
      assert (!cleared.reading | (cleared.fetch_group <= LAST_WORD));
      assert (!cleared.read_first[0] | (cleared.fetching & (cleared.fetch_group <= LAST_WORD)));
      if (in_block & (cleared.write_pair == tracked_bank[1]) & passed)
        assert (covered);
      if (in_block & full[tracked_bank[1]])
        assert (covered);
    end
  end

endmodule
