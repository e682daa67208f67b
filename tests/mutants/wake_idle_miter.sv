// Idle lane wake miter

module wake_idle_miter #(
  parameter bit SAME_START = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_ok,
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  input  logic        accept,
  input  logic        start_read,
  input  logic        block_start,
  input  logic [1:0]  block_mode,
  input  logic        block_data
);

  localparam logic [1:0] SLEEP = 2'd0;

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

  // Hold the kept copy's pair offset, which a core reset clears in both designs
  logic swap;

  always_ff @(posedge clk) begin
    if (reset)
      swap <= 1'b0;
  end

  // Cleared copy, reset at the wake as the design does
  logic        cleared_in_tready;
  logic [9:0]  cleared_symbol;
  logic        cleared_symbol_valid;
  logic        cleared_symbol_ready;
  logic        cleared_framer_busy;
  logic [9:0]  cleared_code_symbol;
  logic        cleared_code_valid;
  logic        cleared_encoder_busy;
  logic [1:0]  cleared_full;
  logic        cleared_interleaver_busy;
  logic        cleared_data_ready;
  logic        cleared_take;
  logic [19:0] cleared_pair;
  logic [3:0]  cleared_map_level;
  logic [1:0]  cleared_map_mode;

  thp_framer cleared_framer (
    .clk          (clk),
    .reset        (reset | wake),
    .ready_ok     (ready_ok),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tready    (cleared_in_tready),
    .accept       (accept),
    .full         (cleared_full),
    .symbol       (cleared_symbol),
    .symbol_valid (cleared_symbol_valid),
    .symbol_ready (cleared_symbol_ready),
    .busy         (cleared_framer_busy)
  );

  thp_rs_encoder cleared_encoder (
    .clk          (clk),
    .reset        (reset | wake),
    .symbol       (cleared_symbol),
    .symbol_valid (cleared_symbol_valid),
    .symbol_ready (cleared_symbol_ready),
    .code_symbol  (cleared_code_symbol),
    .code_valid   (cleared_code_valid),
    .busy         (cleared_encoder_busy)
  );

  thp_interleaver cleared_interleaver (
    .clk         (clk),
    .reset       (reset | wake),
    .code_symbol (cleared_code_symbol),
    .code_valid  (cleared_code_valid),
    .full        (cleared_full),
    .busy        (cleared_interleaver_busy),
    .data_ready  (cleared_data_ready),
    .start_read  (start_read),
    .take        (cleared_take),
    .pair        (cleared_pair)
  );

  thp_mapper cleared_mapper (
    .clk         (clk),
    .reset       (reset | wake),
    .block_start (block_start),
    .block_mode  (block_mode),
    .block_data  (block_data),
    .pair        (cleared_pair),
    .take        (cleared_take),
    .map_level   (cleared_map_level),
    .map_mode    (cleared_map_mode)
  );

  // Kept copy, not cleared at the wake as in the mutant
  // The sanity run clears it as well and starts it without the pair offset.
  logic        kept_reset;
  logic        kept_in_tready;
  logic [9:0]  kept_symbol;
  logic        kept_symbol_valid;
  logic        kept_symbol_ready;
  logic        kept_framer_busy;
  logic [9:0]  kept_code_symbol;
  logic        kept_code_valid;
  logic        kept_encoder_busy;
  logic [1:0]  kept_full;
  logic        kept_interleaver_busy;
  logic        kept_data_ready;
  logic        kept_take;
  logic [19:0] kept_pair;
  logic [3:0]  kept_map_level;
  logic [1:0]  kept_map_mode;

  assign kept_reset = reset | (SAME_START & wake);

  thp_framer kept_framer (
    .clk          (clk),
    .reset        (kept_reset),
    .ready_ok     (ready_ok),
    .in_tdata     (in_tdata),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tready    (kept_in_tready),
    .accept       (accept),
    .full         (kept_full),
    .symbol       (kept_symbol),
    .symbol_valid (kept_symbol_valid),
    .symbol_ready (kept_symbol_ready),
    .busy         (kept_framer_busy)
  );

  thp_rs_encoder kept_encoder (
    .clk          (clk),
    .reset        (kept_reset),
    .symbol       (kept_symbol),
    .symbol_valid (kept_symbol_valid),
    .symbol_ready (kept_symbol_ready),
    .code_symbol  (kept_code_symbol),
    .code_valid   (kept_code_valid),
    .busy         (kept_encoder_busy)
  );

  thp_interleaver kept_interleaver (
    .clk         (clk),
    .reset       (kept_reset),
    .code_symbol (kept_code_symbol),
    .code_valid  (kept_code_valid),
    .full        (kept_full),
    .busy        (kept_interleaver_busy),
    .data_ready  (kept_data_ready),
    .start_read  (start_read),
    .take        (kept_take),
    .pair        (kept_pair)
  );

  thp_mapper kept_mapper (
    .clk         (clk),
    .reset       (kept_reset),
    .block_start (block_start),
    .block_mode  (block_mode),
    .block_data  (block_data),
    .pair        (kept_pair),
    .take        (kept_take),
    .map_level   (kept_map_level),
    .map_mode    (kept_map_mode)
  );

  // Gather the bank signals of both copies
  logic [3:0][63:0] cleared_macro_data;
  logic [3:0][63:0] kept_macro_data;
  logic [3:0]       cleared_pending;
  logic [3:0]       kept_pending;

  assign cleared_macro_data[0] = cleared_interleaver.bank[0].memory.macro_data;
  assign cleared_macro_data[1] = cleared_interleaver.bank[1].memory.macro_data;
  assign cleared_macro_data[2] = cleared_interleaver.bank[2].memory.macro_data;
  assign cleared_macro_data[3] = cleared_interleaver.bank[3].memory.macro_data;
  assign kept_macro_data[0] = kept_interleaver.bank[0].memory.macro_data;
  assign kept_macro_data[1] = kept_interleaver.bank[1].memory.macro_data;
  assign kept_macro_data[2] = kept_interleaver.bank[2].memory.macro_data;
  assign kept_macro_data[3] = kept_interleaver.bank[3].memory.macro_data;
  assign cleared_pending[0] = cleared_interleaver.bank[0].memory.read_pending;
  assign cleared_pending[1] = cleared_interleaver.bank[1].memory.read_pending;
  assign cleared_pending[2] = cleared_interleaver.bank[2].memory.read_pending;
  assign cleared_pending[3] = cleared_interleaver.bank[3].memory.read_pending;
  assign kept_pending[0] = kept_interleaver.bank[0].memory.read_pending;
  assign kept_pending[1] = kept_interleaver.bank[1].memory.read_pending;
  assign kept_pending[2] = kept_interleaver.bank[2].memory.read_pending;
  assign kept_pending[3] = kept_interleaver.bank[3].memory.read_pending;

  // Pair each kept bank with the cleared bank of the other pair when the offset is set
  function automatic logic [1:0] twin(input logic [1:0] bank, input logic offset);
    return bank ^ {offset, 1'b0};
  endfunction

  // Mark the cleared banks that have loaded a shared word, the first block start and the first group since the wake
  logic [3:0] loaded = '0;
  logic       started = 1'b0;
  logic       promoted = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= '0;
      started <= 1'b1;
      promoted <= 1'b1;
    end else begin
      if (age >= 2'd2)
        loaded <= loaded | cleared_pending;
      if (block_start)
        started <= 1'b1;
      if (!wake & cleared_interleaver.promote)
        promoted <= 1'b1;
    end
  end

  // Share the macro word of a read between the twin banks
  // Only a read since the wake is shared, which the written-location run justifies.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if ((age >= 2'd2) & cleared_pending[b])
        assume (kept_macro_data[twin(2'(b), swap)] == cleared_macro_data[b]);
    end
  end

  // Start the kept copy from an idle state, with the lane control's outputs of the wake cycle
  always_comb begin
    if (wake) begin
      assume (!accept & !start_read & !block_start);
      if (SAME_START)
        assume (!swap);

      assume (!kept_framer.frame_open & !kept_framer.closing & !kept_framer.ended);
      assume (!kept_framer.last_in_buffer & !kept_framer.at_trailer & !kept_framer.symbol_valid);
      assume (!kept_framer.port_ready & !kept_framer.in_tready);
      assume (kept_framer.count == '0 && kept_framer.bits == '0 && kept_framer.queue_count == '0);
      assume (kept_framer.slot == '0 && kept_framer.word_count == '0);
      assume (kept_framer.fill_pair == swap);

      assume (kept_encoder.position == '0 && !kept_encoder.code_valid);
      assume (kept_encoder.remainder == '0);

      assume (kept_interleaver.write_slot == '0 && kept_interleaver.write_word == '0);
      assume (kept_interleaver.write_codeword == '0 && kept_interleaver.write_pair == swap);
      assume (kept_interleaver.full == '0 && kept_interleaver.read_pair == swap);
      assume (!kept_interleaver.reading & !kept_interleaver.fetching);
      assume (kept_interleaver.read_first == '0 && kept_interleaver.read_second == '0);
      assume (!kept_interleaver.next_valid && kept_interleaver.current_pairs == '0);
      assume (!kept_interleaver.pair_select);

      assume (kept_mapper.map_mode == SLEEP && !kept_mapper.data && !kept_mapper.take);
    end
  end

  // Take the cleared interleaver's check on its banks and the mapper's rule of mapping data only from a current group
  // The written-location run proves the first, the read run the second.
  always_comb begin
    if (!wake & !reset) begin
      assume ((cleared_interleaver.write_hit & cleared_interleaver.read_hit) == '0);
      assume (!cleared_mapper.data_now | (cleared_interleaver.current_pairs != '0));
    end
  end

  // Compare the outputs that leave the units
  always_comb begin
    if (!wake) begin
      assert (kept_in_tready == cleared_in_tready);
      assert (kept_framer_busy == cleared_framer_busy);
      assert (kept_encoder_busy == cleared_encoder_busy);
      assert (kept_interleaver_busy == cleared_interleaver_busy);
      assert (kept_data_ready == cleared_data_ready);
      assert (kept_take == cleared_take);
      assert (kept_map_level == cleared_map_level);
      assert (kept_map_mode == cleared_map_mode);
    end
  end

  // Compare the framer
  always_comb begin
    if (!wake) begin
      assert (kept_framer.port_ready == cleared_framer.port_ready);
      if (age >= 2'd2) begin
        assert (kept_framer.port_data == cleared_framer.port_data);
        assert (kept_framer.port_last == cleared_framer.port_last);
        assert (kept_framer.port_valid == cleared_framer.port_valid);
      end
      assert (kept_framer.queue_count == cleared_framer.queue_count);
      if (cleared_framer.queue_count != '0)
        assert (kept_framer.head_data == cleared_framer.head_data && kept_framer.head_last == cleared_framer.head_last);
      if (cleared_framer.queue_count[1])
        assert (kept_framer.tail_data == cleared_framer.tail_data && kept_framer.tail_last == cleared_framer.tail_last);
      assert (kept_framer.bits == cleared_framer.bits && kept_framer.count == cleared_framer.count);
      assert (kept_framer.last_in_buffer == cleared_framer.last_in_buffer);
      assert (kept_framer.frame_open == cleared_framer.frame_open && kept_framer.closing == cleared_framer.closing);
      assert (kept_framer.ended == cleared_framer.ended && kept_framer.at_trailer == cleared_framer.at_trailer);
      assert (kept_framer.slot == cleared_framer.slot && kept_framer.word_count == cleared_framer.word_count);
      assert (kept_framer.pad_state == cleared_framer.pad_state);
      assert (kept_framer.fill_pair == (cleared_framer.fill_pair ^ swap));
      assert (kept_symbol_valid == cleared_symbol_valid);
      if (cleared_symbol_valid)
        assert (kept_symbol == cleared_symbol);
    end
  end

  // Compare the encoder
  always_comb begin
    if (!wake) begin
      assert (kept_encoder.remainder == cleared_encoder.remainder);
      assert (kept_encoder.position == cleared_encoder.position);
      assert (kept_symbol_ready == cleared_symbol_ready);
      assert (kept_code_valid == cleared_code_valid);
      if (cleared_code_valid)
        assert (kept_code_symbol == cleared_code_symbol);
    end
  end

  // Compare the interleaver, with the kept copy's pairs offset
  always_comb begin
    if (!wake) begin
      assert (kept_interleaver.write_slot == cleared_interleaver.write_slot);
      assert (kept_interleaver.write_word == cleared_interleaver.write_word);
      assert (kept_interleaver.write_codeword == cleared_interleaver.write_codeword);
      assert (kept_interleaver.write_pair == (cleared_interleaver.write_pair ^ swap));
      if ((cleared_interleaver.write_slot != '0) | (cleared_interleaver.bank_write != '0))
        assert (kept_interleaver.word == cleared_interleaver.word);

      for (int b = 0; b < 4; b++) begin
        assert (kept_interleaver.bank_select[twin(2'(b), swap)] == cleared_interleaver.bank_select[b]);
        assert (kept_interleaver.bank_write[twin(2'(b), swap)] == cleared_interleaver.bank_write[b]);
        if (cleared_interleaver.bank_select[b])
          assert (kept_interleaver.bank_address[twin(2'(b), swap)] == cleared_interleaver.bank_address[b]);
        if (age >= 2'd2)
          assert (kept_pending[twin(2'(b), swap)] == cleared_pending[b]);
        if (loaded[b])
          assert (kept_interleaver.bank_data[twin(2'(b), swap)] == cleared_interleaver.bank_data[b]);
      end

      for (int p = 0; p < 2; p++)
        assert (kept_full[p ^ 32'(swap)] == cleared_full[p]);

      assert (kept_interleaver.read_pair == (cleared_interleaver.read_pair ^ swap));
      assert (kept_interleaver.reading == cleared_interleaver.reading);
      assert (kept_interleaver.fetching == cleared_interleaver.fetching);
      assert (kept_interleaver.read_first == cleared_interleaver.read_first);
      assert (kept_interleaver.read_second == cleared_interleaver.read_second);
      if (cleared_interleaver.reading | cleared_interleaver.fetching)
        assert (kept_interleaver.fetch_group == cleared_interleaver.fetch_group);
      if (cleared_interleaver.fetching | (cleared_interleaver.read_first != '0) | (cleared_interleaver.read_second != '0)) begin
        assert (kept_interleaver.fetch_pair == (cleared_interleaver.fetch_pair ^ swap));
        assert (kept_interleaver.fetch_last == cleared_interleaver.fetch_last);
      end

      // Follow each read of the cleared copy from its pins to the sampled word
      assert (cleared_interleaver.read_second[1:0] == cleared_interleaver.read_first[2:1]);
      assert ($countones({cleared_interleaver.read_first, cleared_interleaver.read_second[2]}) <= 1);
      if ((cleared_interleaver.read_first != '0) | (cleared_interleaver.read_second != '0))
        assert (cleared_interleaver.fetching);
      if (age == 2'd1)
        assert ((cleared_interleaver.read_first == '0) & (cleared_interleaver.read_second == '0));
      for (int b = 0; b < 4; b++) begin
        if (b[1] == cleared_interleaver.fetch_pair) begin
          if (cleared_interleaver.read_first[0] | cleared_interleaver.read_second[0])
            assert (cleared_interleaver.bank_select[b] & !cleared_interleaver.bank_write[b]);
          if (cleared_interleaver.read_first[1] | cleared_interleaver.read_second[1])
            assert (cleared_pending[b] & (age >= 2'd2));
          if (cleared_interleaver.read_first[2] | cleared_interleaver.read_second[2])
            assert (loaded[b]);
        end
      end

      assert (kept_interleaver.next_valid == cleared_interleaver.next_valid);
      if (cleared_interleaver.next_valid | cleared_interleaver.read_second[2]) begin
        assert (kept_interleaver.next_word[0] == cleared_interleaver.next_word[0]);
        assert (kept_interleaver.next_word[2] == cleared_interleaver.next_word[2]);
      end
      if (cleared_interleaver.next_valid) begin
        assert (kept_interleaver.next_word[1] == cleared_interleaver.next_word[1]);
        assert (kept_interleaver.next_word[3] == cleared_interleaver.next_word[3]);
        assert (kept_interleaver.next_last == cleared_interleaver.next_last);
      end
      if (promoted)
        assert (kept_interleaver.current_word == cleared_interleaver.current_word);
      else
        assert (cleared_interleaver.current_pairs == '0);
      assert (kept_interleaver.current_pairs == cleared_interleaver.current_pairs);
      assert (kept_interleaver.pair_select == cleared_interleaver.pair_select);
    end
  end

  // Compare the mapper, whose pattern matters only from the first block start
  always_comb begin
    if (!wake) begin
      assert (kept_mapper.data == cleared_mapper.data);
      assert (kept_mapper.phase == cleared_mapper.phase);
      if (started)
        assert (kept_mapper.pattern == cleared_mapper.pattern);
      else
        assert ((cleared_map_mode == SLEEP) & !cleared_mapper.data);
    end
  end

endmodule
