// Lane idle at wake

module wake_drain #(
  parameter int LANE = 1
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [3:0]  request_pins,
  input  logic        pending_valid,
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast
);

  localparam logic [1:0] SLEEP = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [12:0] DECISION = 13'd5407;
  localparam logic [12:0] LAST_SYMBOL = 13'd5439;
  localparam logic [10:0] PAD_SEED = 11'h7ff;
  localparam logic [11:0] TRAILER_SLOT = 12'd2055;
  localparam logic [9:0] DATA_SYMBOLS = 10'd514;
  localparam logic [9:0] CODE_SYMBOLS = 10'd544;
  localparam logic [12:0] BLOCK_DATA_SYMBOLS = 13'd2056;
  localparam logic [6:0] LAST_WORD = 7'd90;
  localparam logic [6:0] LAST_GROUP = 7'd90;
  localparam logic [10:0] BLOCK_PAIRS = 11'd1088;
  localparam logic [10:0] LAST_GROUP_START = 11'd1080;

  logic core_ready_n;
  logic core_reset_n;
  logic core_ready_ok;
  logic core_reset;
  logic [3:0] request_sync;

  logic        lane_clk;
  logic        lane_reset;
  logic        gate_enable;
  logic        tap_take;
  logic [1:0]  state;
  logic [7:0]  blocks_gray;
  logic        accept;
  logic        start_read;
  logic        block_start;
  logic [1:0]  block_mode;
  logic        block_data;
  logic [9:0]  symbol;
  logic        symbol_valid;
  logic        symbol_ready;
  logic        framer_busy;
  logic        in_tready;
  logic [9:0]  code_symbol;
  logic        code_valid;
  logic        encoder_busy;
  logic [1:0]  full;
  logic        interleaver_busy;
  logic        data_ready;
  logic        take;
  logic [19:0] pair;
  logic [3:0]  map_level;
  logic [1:0]  map_mode;

  // Core reset and request crossing, as in the top
  thp_reset_sync core_reset_sync (
    .clk     (clk),
    .pin_n   (core_rst_n),
    .ready_n (core_ready_n),
    .reset_n (core_reset_n)
  );

  assign core_ready_ok = core_ready_n;
  assign core_reset = ~core_reset_n;

  thp_sync #(.WIDTH(4)) request_crossing (
    .clk   (clk),
    .reset (core_reset),
    .d     (request_pins),
    .q     (request_sync)
  );

  // Lane control on the core clock
  thp_lane_ctrl control (
    .clk              (clk),
    .reset            (core_reset),
    .request          (request_sync[2*LANE +: 2]),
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

  // Gate the lane clock with scan off
  thp_clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable | core_reset | ~core_ready_ok),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

  // Lane units on the gated clock
  thp_framer framer (
    .clk          (lane_clk),
    .reset        (lane_reset),
    .ready_ok     (core_ready_ok),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tready    (in_tready),
    .accept       (accept),
    .full         (full),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .symbol_ready (symbol_ready),
    .busy         (framer_busy)
  );

  thp_rs_encoder encoder (
    .clk          (lane_clk),
    .reset        (lane_reset),
    .symbol       (symbol),
    .symbol_valid (symbol_valid),
    .symbol_ready (symbol_ready),
    .code_symbol  (code_symbol),
    .code_valid   (code_valid),
    .busy         (encoder_busy)
  );

  thp_interleaver interleaver (
    .clk         (lane_clk),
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
    .clk         (lane_clk),
    .reset       (lane_reset),
    .block_start (block_start),
    .block_mode  (block_mode),
    .block_data  (block_data),
    .pair        (pair),
    .take        (take),
    .map_level   (map_level),
    .map_mode    (map_mode)
  );

  // Hold the core reset pin low for two samples or more
  // The interface asks for eight cycles. A single low sample can leave a read flag of an SRAM wrapper set.
  always_comb begin
    assume (!(core_reset_sync.stage2 & !core_reset_sync.stage1 & core_rst_n));
  end

  // Check the idle predicate in every cycle with the gate closed
  logic closed;

  assign closed = !core_reset & !gate_enable;

  always_comb begin
    if (closed) begin
      assert (!framer.frame_open & !framer.closing & !framer.ended & !framer.last_in_buffer);
      assert (!framer.at_trailer & !framer.symbol_valid & !framer.port_ready & !framer.in_tready);
      assert (framer.count == '0 & framer.queue_count == '0 & framer.slot == '0 & framer.word_count == '0);
      assert (framer.pad_state == PAD_SEED);

      assert (encoder.position == '0 & !encoder.code_valid & encoder.symbol_ready);

      assert (interleaver.write_slot == '0 & interleaver.write_word == '0 & interleaver.write_codeword == '0);
      assert (interleaver.bank_select == '0 & interleaver.bank_write == '0 & interleaver.full == '0);
      assert (!interleaver.reading & !interleaver.fetching & !interleaver.next_valid);
      assert (interleaver.read_first == '0 & interleaver.read_second == '0);
      assert (interleaver.current_pairs == '0 & !interleaver.pair_select);
      assert (interleaver.write_pair == framer.fill_pair & interleaver.read_pair == framer.fill_pair);
      assert (!interleaver.bank[0].memory.read_pending & !interleaver.bank[1].memory.read_pending);
      assert (!interleaver.bank[2].memory.read_pending & !interleaver.bank[3].memory.read_pending);

      assert (!mapper.take & !mapper.data & mapper.phase == '0 & mapper.map_mode == SLEEP & mapper.map_level == '0);
    end
  end

  // Follow the reset, the request and the data flag of the block before
  logic reset_last = 1'b0;
  logic [3:0] request_last;
  logic last_data = 1'b0;

  always_ff @(posedge clk) begin
    reset_last <= core_reset;
    request_last <= request_sync;
    if (core_reset)
      last_data <= 1'b0;
    else if (gate_enable & block_start)
      last_data <= mapper.data;
  end

  // Check that a reset lasts two cycles or more
  always_comb begin
    assert (!(core_reset_sync.stage1 & !core_reset_sync.stage2 & core_reset_sync.stage3));
    if (core_reset_sync.stage2 & !core_reset_sync.stage3)
      assert (reset_last);
    if (core_reset & reset_last)
      assert (interleaver.bank_select == '0);
  end

  // Place the read side in the block from the symbol count
  // A group is promoted at the last take of the group before, every 60 symbols, and the next one is fetched at once.
  logic [12:0] count;
  logic        data;
  logic        next_data;
  logic [10:0] taken;
  logic [6:0]  group;
  logic [3:0]  left;
  logic [12:0] since;
  logic [12:0] lead;

  assign count = control.count;
  assign data = mapper.data;
  assign next_data = block_data;
  assign taken = 11'((count + 13'd1) / 13'd5);
  assign lead = count - DECISION;

  always_comb begin
    if (taken < LAST_GROUP_START) begin
      group = 7'(taken / 11'd12);
      left = 4'd12 - 4'(taken % 11'd12);
    end else begin
      group = LAST_GROUP;
      left = 4'(BLOCK_PAIRS - taken);
    end
  end

  assign since = count + 13'd2 - 13'(group) * 13'd60;

  // Expected read side
  logic       expect_reading;
  logic       expect_fetching;
  logic       expect_next;
  logic [2:0] expect_step;
  logic [3:0] expect_pairs;
  logic       check_group;
  logic [6:0] expect_group;
  logic       expect_last;
  logic       cleared;

  always_comb begin
    expect_reading = 1'b0;
    expect_fetching = 1'b0;
    expect_next = 1'b0;
    expect_step = '0;
    expect_pairs = '0;
    check_group = 1'b0;
    expect_group = '0;
    expect_last = 1'b0;
    cleared = 1'b1;

    if (gate_enable & data & (count <= DECISION)) begin
      // Hand out the block's groups
      expect_pairs = left;
      if (group == LAST_GROUP) begin
        check_group = 1'b1;
        expect_group = LAST_GROUP + 7'd1;
      end else if ((group == '0) & (count <= 13'd3) & !last_data) begin
        expect_reading = 1'b1;
        expect_next = 1'b1;
        check_group = 1'b1;
        expect_group = 7'd2;
        cleared = 1'b0;
      end else begin
        check_group = 1'b1;
        expect_last = group == LAST_GROUP - 7'd1;
        cleared = (group == LAST_GROUP - 7'd1) & (since >= 13'd3);
        expect_reading = !cleared;
        if (since == 13'd1) begin
          expect_group = group + 7'd1;
        end else if (since <= 13'd5) begin
          expect_fetching = 1'b1;
          expect_step = 3'(since - 13'd1);
          expect_group = (since == 13'd2) ? group + 7'd1 : group + 7'd2;
        end else begin
          expect_next = 1'b1;
          expect_group = group + 7'd2;
        end
      end
    end else if (gate_enable & (count > DECISION) & (data | next_data)) begin
      // Finish the block and fetch ahead for the next one
      if (data)
        expect_pairs = left;
      if (next_data) begin
        check_group = 1'b1;
        expect_reading = 1'b1;
        cleared = 1'b0;
        if (lead == 13'd1) begin
          expect_group = '0;
        end else if (lead <= 13'd5) begin
          expect_fetching = 1'b1;
          expect_step = 3'(lead - 13'd1);
          expect_group = (lead == 13'd2) ? 7'd0 : 7'd1;
        end else if (data & (count != LAST_SYMBOL)) begin
          expect_next = 1'b1;
          expect_group = 7'd1;
        end else if (data | (lead == 13'd7)) begin
          expect_pairs = 4'd12;
          expect_group = 7'd1;
        end else if (lead == 13'd6) begin
          expect_next = 1'b1;
          expect_group = 7'd1;
        end else if (lead <= 13'd11) begin
          expect_pairs = 4'd12;
          expect_fetching = 1'b1;
          expect_step = 3'(lead - 13'd7);
          expect_group = (lead == 13'd8) ? 7'd1 : 7'd2;
        end else begin
          expect_pairs = 4'd12;
          expect_next = 1'b1;
          expect_group = 7'd2;
        end
      end
    end
  end

  always_comb begin
    if (!core_reset) begin
      // Lane control
      assert (count <= LAST_SYMBOL);
      assert (!control.decided | (gate_enable & (count == DECISION)));
      assert (gate_enable | ((state == SLEEP) & (block_mode == SLEEP) & !block_start & !block_data & !start_read & ((count == '0) | (count == 13'd7))));
      assert (!gate_enable | (block_start == (count == LAST_SYMBOL)));
      assert (!block_data | (block_mode == ACTIVE));
      assert (!gate_enable | (count >= DECISION) | (block_mode == state));
      assert (!start_read | (gate_enable & (count == DECISION) & block_data));
      assert (!accept | (gate_enable & (state == ACTIVE) & ((count < DECISION) | (block_mode == ACTIVE))));
      assert (!accept | (request_last[2*LANE +: 2] == ACTIVE));
      if (gate_enable & (state == ACTIVE) & (count != '0) & (count < DECISION))
        assert (accept == (request_last[2*LANE +: 2] == ACTIVE));

      // Hold a new request for two cycles
      assert ((request_sync == request_last) | (request_crossing.previous == request_sync));

      // Mapper phase
      assert (mapper.map_mode == state);
      assert (!data | (gate_enable & (state == ACTIVE)));
      assert (!gate_enable | (count >= DECISION) | (data == block_data));
      assert (mapper.phase == (data ? 3'((count + 13'd1) % 13'd5) : 3'd0));
      assert (mapper.take == (data & (mapper.phase == 3'd4)));

      // Read side
      assert (interleaver.reading == expect_reading);
      assert (interleaver.fetching == expect_fetching);
      assert (interleaver.next_valid == expect_next);
      assert (interleaver.current_pairs == expect_pairs);
      assert (interleaver.pair_select == expect_pairs[0]);
      assert (!check_group | (interleaver.fetch_group == expect_group));
      assert (!expect_fetching | (interleaver.fetch_last == expect_last));
      assert (!expect_next | (interleaver.next_last == expect_last));
      case (expect_step)
        3'd1: assert (interleaver.read_first == 3'b001 & interleaver.read_second == 3'b000);
        3'd2: assert (interleaver.read_first == 3'b010 & interleaver.read_second == 3'b001);
        3'd3: assert (interleaver.read_first == 3'b100 & interleaver.read_second == 3'b010);
        3'd4: assert (interleaver.read_first == 3'b000 & interleaver.read_second == 3'b100);
        default: assert (interleaver.read_first == 3'b000 & interleaver.read_second == 3'b000);
      endcase
      assert (cleared | interleaver.full[interleaver.read_pair]);
      assert (!interleaver.fetching | (interleaver.fetch_pair == (interleaver.read_pair ^ !interleaver.reading)));
      assert (((interleaver.bank_select & ~interleaver.bank_write) == '0) | interleaver.read_first[0] | interleaver.read_first[1]);
      assert (!(interleaver.bank[0].memory.read_pending | interleaver.bank[1].memory.read_pending | interleaver.bank[2].memory.read_pending | interleaver.bank[3].memory.read_pending) | interleaver.read_first[1] | interleaver.read_first[2]);
    end
  end

  // Count the block's data symbols at the framer and behind the encoder
  logic [9:0]  written;
  logic        wrapped;
  logic [12:0] encoded;
  logic [12:0] framed;

  assign written = 10'(interleaver.write_word) * 10'd6 + 10'(interleaver.write_slot) + 10'(encoder.code_valid);
  assign wrapped = written == CODE_SYMBOLS;
  assign encoded = (13'(interleaver.write_codeword) + 13'(wrapped)) * 13'(DATA_SYMBOLS)
                 + ((encoder.position < DATA_SYMBOLS) ? 13'(encoder.position) : 13'(DATA_SYMBOLS));
  assign framed = ((framer.fill_pair == interleaver.write_pair) ? 13'd0 : BLOCK_DATA_SYMBOLS) + 13'(framer.slot) - 13'(framer.symbol_valid);

  // Write side at rest outside ACTIVE blocks, and after a decision to leave ACTIVE
  logic write_rest;

  assign write_rest = !gate_enable | (state != ACTIVE) | ((count > DECISION) & (block_mode != ACTIVE));

  always_comb begin
    if (!core_reset) begin
      assert (encoder.symbol_ready == (encoder.position < DATA_SYMBOLS));
      assert (encoder.position < CODE_SYMBOLS);
      assert ((interleaver.write_slot <= 3'd5) & (interleaver.write_word <= LAST_WORD));
      assert ((interleaver.write_word != LAST_WORD) | (interleaver.write_slot <= 3'd3));
      assert (encoder.position == (wrapped ? 10'd0 : written));
      assert (framer.slot <= TRAILER_SLOT);
      assert (framer.at_trailer == (framer.slot == TRAILER_SLOT));
      assert ((framer.slot != '0) | (framer.word_count == '0));
      assert (framer.ended | (framer.pad_state == PAD_SEED) | ((framer.slot == '0) & framer.symbol_valid));
      assert (encoded == framed);
      assert (!framer.at_trailer | !framer.symbol_valid | symbol_ready);

      // Keep a pair full only between its last write and its last fetch
      assert ((framer.fill_pair == interleaver.write_pair) | !interleaver.full[interleaver.write_pair]);
      assert ((framer.fill_pair == interleaver.write_pair) | (framer.slot == '0) | !interleaver.full[framer.fill_pair]);
      assert ((framer.fill_pair != interleaver.write_pair) | (framer.slot == '0) | !interleaver.full[interleaver.write_pair]);
      assert ((interleaver.write_pair == interleaver.read_pair) == (interleaver.full[0] == interleaver.full[1]));
      assert ((interleaver.write_pair == interleaver.read_pair) | (interleaver.full[interleaver.read_pair] & !interleaver.full[interleaver.write_pair]));

      if (write_rest) begin
        assert (!framer.frame_open & !framer.closing & !framer.ended & !framer.last_in_buffer);
        assert (!framer.symbol_valid & !framer.port_ready & !framer.in_tready);
        assert (framer.count == '0 & framer.queue_count == '0 & framer.slot == '0);
        assert (encoder.position == '0 & !encoder.code_valid);
        assert (interleaver.write_slot == '0 & interleaver.write_word == '0 & interleaver.write_codeword == '0);
        assert (interleaver.bank_write == '0 & interleaver.full == '0);
      end
    end
  end

endmodule
