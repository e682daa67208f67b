// Read side keeps pace with lane control

module wake_idle_read (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] request,
  input  logic       pending_valid,
  input  logic       framer_busy,
  input  logic       encoder_busy,
  input  logic [9:0] code_symbol,
  input  logic       code_valid
);

  logic        tap_take;
  logic        gate_enable;
  logic        lane_reset;
  logic [1:0]  state;
  logic [7:0]  blocks_gray;
  logic        accept;
  logic        start_read;
  logic        block_start;
  logic [1:0]  block_mode;
  logic        block_data;
  logic [1:0]  full;
  logic        interleaver_busy;
  logic        data_ready;
  logic        take;
  logic [19:0] pair;
  logic [3:0]  map_level;
  logic [1:0]  map_mode;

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

  // Run the units on every core edge
  // Only edges with the gate open are checked, and every wake clears the units again.
  thp_interleaver interleaver (
    .clk         (clk),
    .reset       (lane_reset),
    .code_symbol (code_symbol),
    .code_valid  (code_valid),
    .full        (full),
    .busy        (interleaver_busy),
    .data_ready  (data_ready),
    .start_read  (start_read),
    .take        (take),
    .pair        (pair)
  );

  thp_mapper mapper (
    .clk         (clk),
    .reset       (lane_reset),
    .block_start (block_start),
    .block_mode  (block_mode),
    .block_data  (block_data),
    .pair        (pair),
    .take        (take),
    .map_level   (map_level),
    .map_mode    (map_mode)
  );

  // Check the interleaver's read rules and that the mapper maps data only from a current group
  always_comb begin
    if (gate_enable & !lane_reset) begin
      assert (!interleaver.issue_first | full[interleaver.read_pair]);
      assert (!start_read | (!interleaver.reading & !interleaver.fetching & !interleaver.next_valid));
      assert (!take | (interleaver.current_pairs != '0));
      assert (!mapper.data_now | (interleaver.current_pairs != '0));
      assert (!interleaver.read_first[0] | full[interleaver.fetch_pair]);
    end
  end

  // Support the induction with the lane control's own rules
  localparam logic [1:0] SLEEP = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [12:0] WAKE_SYMBOL = 13'd5405;
  localparam logic [12:0] DECISION = 13'd5407;
  localparam logic [12:0] FIRST_FETCH = 13'd5408;
  localparam logic [12:0] LAST_SYMBOL = 13'd5439;
  localparam logic [6:0] LAST_GROUP = 7'd90;

  logic [12:0] count;

  assign count = control.count;

  always_comb begin
    assert (count <= LAST_SYMBOL);
    assert ((block_mode == ACTIVE) | !block_data);
    assert (gate_enable | ((state == SLEEP) & (block_mode == SLEEP) & !block_data & !block_start & !start_read & (count <= 13'd7)));
    if (gate_enable) begin
      assert ((count >= DECISION) | (block_mode == state));
      assert (block_start == (count == LAST_SYMBOL));
      assert (start_read == ((count == DECISION) & block_data));
    end
    if (control.clear)
      assert (gate_enable & (count == WAKE_SYMBOL) & (state == SLEEP) & (block_mode == SLEEP) & !block_data);
  end

  // Place the read side by the symbol count
  // A block's symbols run from its start cycle (count 5439 of the block before) as cycle 0, and the mapper
  // takes a pair every five cycles, 12 pairs from each group and 8 from the last.
  logic [12:0] cycle;
  logic [12:0] taken;
  logic [12:0] group;
  logic [12:0] pair_in_group;
  logic [12:0] since_group;
  logic        consuming;

  assign cycle = (count == LAST_SYMBOL) ? 13'd0 : count + 13'd1;
  assign taken = cycle / 13'd5;
  assign group = taken / 13'd12;
  assign pair_in_group = taken - group * 13'd12;
  assign since_group = cycle - group * 13'd60;
  assign consuming = (count == LAST_SYMBOL) ? block_data : mapper.data;

  // Give the read side's state at a point of the fetch of one group, started at its issue
  typedef struct packed {
    logic       reading;
    logic       fetching;
    logic [2:0] read_first;
    logic [2:0] read_second;
    logic       next_valid;
  } flow_t;

  function automatic flow_t fetch_flow(input logic [12:0] since_issue, input logic last);
    flow_t flow;
    flow.reading = (since_issue < 13'd2) | !last;
    flow.fetching = (since_issue >= 13'd1) & (since_issue <= 13'd4);
    flow.read_first = (since_issue == 13'd1) ? 3'b001 : (since_issue == 13'd2) ? 3'b010 : (since_issue == 13'd3) ? 3'b100 : 3'b000;
    flow.read_second = (since_issue == 13'd2) ? 3'b001 : (since_issue == 13'd3) ? 3'b010 : (since_issue == 13'd4) ? 3'b100 : 3'b000;
    flow.next_valid = since_issue >= 13'd5;
    return flow;
  endfunction

  localparam flow_t IDLE = '0;

  flow_t       flow;
  logic        idle;
  logic        fetch_known;
  logic [12:0] since_issue;
  logic [6:0]  fetched;
  logic        early;
  logic [3:0]  current_pairs;
  logic        pair_select;

  assign flow = {interleaver.reading, interleaver.fetching, interleaver.read_first, interleaver.read_second, interleaver.next_valid};

  always_comb begin
    idle = 1'b1;
    since_issue = '0;
    fetched = '0;
    early = 1'b0;
    current_pairs = '0;
    pair_select = 1'b0;
    if (gate_enable & consuming) begin
      current_pairs = (group < 13'(LAST_GROUP)) ? 4'(13'd12 - pair_in_group) : 4'(13'd8 - pair_in_group);
      pair_select = taken[0];
      if (group < 13'(LAST_GROUP)) begin
        idle = 1'b0;
        since_issue = since_group;
        fetched = 7'(group) + 7'd1;
        early = group == '0;
      end else if ((count >= FIRST_FETCH) & block_data) begin
        idle = 1'b0;
        since_issue = count - FIRST_FETCH;
      end
    end else if (gate_enable & (count >= FIRST_FETCH) & (count != LAST_SYMBOL) & block_data) begin
      idle = 1'b0;
      if (count - FIRST_FETCH <= 13'd5) begin
        since_issue = count - FIRST_FETCH;
      end else begin
        since_issue = count - FIRST_FETCH - 13'd6;
        fetched = 7'd1;
        current_pairs = 4'd12;
      end
    end
  end

  always_comb begin
    if (!control.clear) begin
      assert (interleaver.current_pairs == current_pairs);
      assert (interleaver.pair_select == pair_select);
      if (idle) begin
        assert (flow == IDLE);
      end else if (early & (since_issue < 13'd5) & (flow == fetch_flow(13'd5, 1'b0))) begin
        assert (interleaver.fetch_group == 7'd2 && !interleaver.next_last);
      end else begin
        assert (flow == fetch_flow(since_issue, fetched == LAST_GROUP));
        if (since_issue <= 13'd1)
          assert (interleaver.fetch_group == fetched);
        else
          assert (interleaver.fetch_group == fetched + 7'd1);
        if (interleaver.fetching) begin
          assert (interleaver.fetch_last == (fetched == LAST_GROUP));
          assert (interleaver.fetch_pair == (interleaver.read_pair ^ ((fetched == LAST_GROUP) & (since_issue >= 13'd2))));
        end
        if (interleaver.next_valid)
          assert (interleaver.next_last == (fetched == LAST_GROUP));
      end
      if (interleaver.reading)
        assert (full[interleaver.read_pair]);
      if (gate_enable & (count >= DECISION) & (count != LAST_SYMBOL) & block_data)
        assert (full[interleaver.read_pair]);

      // Keep the mapper in step with the count
      if (gate_enable & (count < DECISION))
        assert (mapper.data == block_data);
      if (!gate_enable)
        assert (!mapper.data);
      assert (mapper.phase == (mapper.data ? 3'(cycle % 13'd5) : 3'd0));
      assert (take == (mapper.data & (mapper.phase == 3'd4)));
    end
  end

endmodule
