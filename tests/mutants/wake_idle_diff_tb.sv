// Lane wake testbench, original against mutant 102

module wake_idle_lane_copy #(parameter bit MUTANT = 0) (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_ok,
  input  logic [1:0]  request,
  input  logic [31:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tlast,
  output logic        in_tready,
  output logic [3:0]  map_level,
  output logic [1:0]  map_mode,
  output logic        gate_enable,
  output logic [1:0]  state
);
  logic tap_take, lane_reset, accept, start_read, block_start, block_data;
  logic [7:0] blocks_gray;
  logic [1:0] block_mode;
  logic [9:0] symbol; logic symbol_valid, symbol_ready, framer_busy;
  logic [9:0] code_symbol; logic code_valid, encoder_busy;
  logic [1:0] full; logic interleaver_busy, data_ready, take; logic [19:0] pair;
  logic gclk, latched;

  // Take the mutant's lane control, renamed, in the mutant copy
  if (MUTANT) begin : control_m
    thp_lane_ctrl_mutant control (.clk(clk), .reset(reset), .request(request), .pending_valid(1'b0),
      .framer_busy(framer_busy), .encoder_busy(encoder_busy), .interleaver_busy(interleaver_busy), .data_ready(data_ready),
      .tap_take(tap_take), .gate_enable(gate_enable), .lane_reset(lane_reset), .state(state), .blocks_gray(blocks_gray),
      .accept(accept), .start_read(start_read), .block_start(block_start), .block_mode(block_mode), .block_data(block_data));
  end else begin : control_o
    thp_lane_ctrl control (.clk(clk), .reset(reset), .request(request), .pending_valid(1'b0),
      .framer_busy(framer_busy), .encoder_busy(encoder_busy), .interleaver_busy(interleaver_busy), .data_ready(data_ready),
      .tap_take(tap_take), .gate_enable(gate_enable), .lane_reset(lane_reset), .state(state), .blocks_gray(blocks_gray),
      .accept(accept), .start_read(start_read), .block_start(block_start), .block_mode(block_mode), .block_data(block_data));
  end

  // Gate the lane clock with a latch that is open while the clock is low
  always @(clk or gate_enable or reset or ready_ok)
    if (!clk) latched = gate_enable | reset | ~ready_ok;
  assign gclk = clk & latched;

  // Run the lane units on the gated clock
  thp_framer framer (.clk(gclk), .reset(lane_reset), .ready_ok(ready_ok), .in_tdata(in_tdata), .in_tvalid(in_tvalid),
    .in_tlast(in_tlast), .in_tready(in_tready), .accept(accept), .full(full), .symbol(symbol), .symbol_valid(symbol_valid),
    .symbol_ready(symbol_ready), .busy(framer_busy));
  thp_rs_encoder encoder (.clk(gclk), .reset(lane_reset), .symbol(symbol), .symbol_valid(symbol_valid), .symbol_ready(symbol_ready),
    .code_symbol(code_symbol), .code_valid(code_valid), .busy(encoder_busy));
  thp_interleaver interleaver (.clk(gclk), .reset(lane_reset), .code_symbol(code_symbol), .code_valid(code_valid), .full(full),
    .busy(interleaver_busy), .data_ready(data_ready), .start_read(start_read), .take(take), .pair(pair));
  thp_mapper mapper (.clk(gclk), .reset(lane_reset), .block_start(block_start), .block_mode(block_mode), .block_data(block_data),
    .pair(pair), .take(take), .map_level(map_level), .map_mode(map_mode));
endmodule

module wake_idle_diff_tb;
  logic clk = 0;
  logic reset = 1;
  logic ready_ok = 0;
  logic [1:0] request = 0;
  logic [31:0] in_tdata = 0;
  logic in_tvalid = 0, in_tlast = 0;
  logic o_tready, m_tready, o_gate, m_gate;
  logic [3:0] o_level, m_level;
  logic [1:0] o_mode, m_mode, o_state, m_state;
  int cycles = 0, diffs = 0, words = 0, wakes = 0, data_symbols = 0, swapped_wakes = 0, outside = 0, stuck = 0;
  int epochs;
  int seed;
  logic ready_seen = 1'b0;

  wake_idle_lane_copy #(0) original (.clk(clk), .reset(reset), .ready_ok(ready_ok), .request(request), .in_tdata(in_tdata), .in_tvalid(in_tvalid),
    .in_tlast(in_tlast), .in_tready(o_tready), .map_level(o_level), .map_mode(o_mode), .gate_enable(o_gate), .state(o_state));
  wake_idle_lane_copy #(1) mutant (.clk(clk), .reset(reset), .ready_ok(ready_ok), .request(request), .in_tdata(in_tdata), .in_tvalid(in_tvalid),
    .in_tlast(in_tlast), .in_tready(m_tready), .map_level(m_level), .map_mode(m_mode), .gate_enable(m_gate), .state(m_state));

  always #5 clk = ~clk;

  // Fill each macro with junk, different in the two designs
  initial begin
    for (int i = 0; i < 256; i++) begin
      original.interleaver.bank[0].memory.macro.memory[i] = {$random, $random};
      original.interleaver.bank[1].memory.macro.memory[i] = {$random, $random};
      original.interleaver.bank[2].memory.macro.memory[i] = {$random, $random};
      original.interleaver.bank[3].memory.macro.memory[i] = {$random, $random};
      mutant.interleaver.bank[0].memory.macro.memory[i] = {$random, $random};
      mutant.interleaver.bank[1].memory.macro.memory[i] = {$random, $random};
      mutant.interleaver.bank[2].memory.macro.memory[i] = {$random, $random};
      mutant.interleaver.bank[3].memory.macro.memory[i] = {$random, $random};
    end
  end

  // Compare the lane outputs on every core edge
  always @(negedge clk) begin
    if (!reset && ({o_tready, o_level, o_mode, o_gate, o_state} !== {m_tready, m_level, m_mode, m_gate, m_state})) begin
      diffs++;
      if (diffs <= 10)
        $display("wake_idle_diff: cycle %0d differs: tready %b/%b level %h/%h mode %0d/%0d gate %b/%b state %0d/%0d",
                 cycles, o_tready, m_tready, o_level, m_level, o_mode, m_mode, o_gate, m_gate, o_state, m_state);
    end
  end

  // Check the mutant's lane units against the idle predicate
  function automatic logic mutant_idle();
    logic pairs, framer, encoder, interleaver, mapper;
    pairs = (mutant.framer.fill_pair === mutant.interleaver.write_pair) && (mutant.interleaver.write_pair === mutant.interleaver.read_pair);
    framer = {mutant.framer.frame_open, mutant.framer.closing, mutant.framer.ended, mutant.framer.last_in_buffer,
              mutant.framer.at_trailer, mutant.framer.symbol_valid, mutant.framer.port_ready, mutant.framer.in_tready} === '0
             && mutant.framer.count === '0 && mutant.framer.bits === '0 && mutant.framer.queue_count === '0
             && mutant.framer.slot === '0 && mutant.framer.word_count === '0;
    encoder = mutant.encoder.position === '0 && mutant.encoder.code_valid === 1'b0 && mutant.encoder.remainder === '0;
    interleaver = mutant.interleaver.write_slot === '0 && mutant.interleaver.write_word === '0 && mutant.interleaver.write_codeword === '0
                  && mutant.interleaver.full === '0 && {mutant.interleaver.reading, mutant.interleaver.fetching,
                  mutant.interleaver.read_first, mutant.interleaver.read_second, mutant.interleaver.next_valid} === '0
                  && mutant.interleaver.current_pairs === '0 && mutant.interleaver.pair_select === 1'b0;
    mapper = mutant.mapper.map_mode === 2'd0 && mutant.mapper.data === 1'b0 && mutant.mapper.take === 1'b0;
    return pairs && framer && encoder && interleaver && mapper;
  endfunction

  // Count the wakes and the pair offset the mutant carries into them, and check its idle state at each
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (original.control_o.control.clear) begin
      wakes++;
      if (mutant.framer.fill_pair !== 1'b0 || mutant.interleaver.write_pair !== 1'b0 || mutant.interleaver.read_pair !== 1'b0)
        swapped_wakes++;
      if (!mutant_idle()) begin
        outside++;
        $display("wake_idle_diff: cycle %0d, the wake finds the mutant outside the idle predicate", cycles);
      end
    end
    if (ready_seen && in_tvalid) words++;
    if (original.mapper.data) data_symbols++;
  end

  // Sample the ready flag in the middle of each cycle, so a transfer is seen at the edge that makes it
  always @(negedge clk)
    ready_seen = o_tready;

  // Send one frame, with random gaps between the words
  task automatic send_frame(input int length);
    for (int i = 0; i < length; i++) begin
      while (($random(seed) & 3) == 0) begin
        in_tvalid <= 1'b0;
        @(posedge clk);
      end
      in_tdata <= $random(seed);
      in_tlast <= i == length - 1;
      in_tvalid <= 1'b1;
      @(posedge clk);
      while (!ready_seen)
        @(posedge clk);
    end
    in_tvalid <= 1'b0;
    in_tlast <= 1'b0;
  endtask

  // Ask for SLEEP and wait for the gate to close, for at most 60,000 cycles
  task automatic wait_sleep();
    int waited;
    request <= 2'd0;
    waited = 0;
    while ((o_gate || m_gate) && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 60000) begin
      stuck++;
      $display("wake_idle_diff: cycle %0d, the lane does not go to sleep", cycles);
    end
    repeat (20 + ($random(seed) & 63)) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("epochs=%d", epochs)) epochs = 8;
    repeat (3) @(posedge clk);
    ready_ok <= 1;
    repeat (3) @(posedge clk);
    reset <= 0;
    repeat (5) @(posedge clk);
    for (int epoch = 0; epoch < epochs; epoch++) begin
      $display("wake_idle_diff: epoch %0d of %0d at cycle %0d", epoch + 1, epochs, cycles);
      request <= (($random(seed) & 3) == 0) ? 2'd2 : 2'd1;
      repeat (100) @(posedge clk);
      if (request == 2'd1) begin
        int frames;
        frames = 1 + ($random(seed) & 1) + ((epoch % 3 == 0) ? 1 : 0);
        for (int f = 0; f < frames; f++) begin
          send_frame(1 + ($unsigned($random(seed)) % (epoch % 2 ? 400 : 20)));
          repeat ($unsigned($random(seed)) % 50) @(posedge clk);
        end
        // Ask for SLEEP at once, after a while, or once the blocks have drained
        case ($unsigned($random(seed)) % 3)
          0: ;
          1: repeat (3000) @(posedge clk);
          default: repeat (30000) @(posedge clk);
        endcase
      end else begin
        repeat (8000) @(posedge clk);
      end
      wait_sleep();
    end
    $display("wake_idle_diff: %0d cycles, %0d words, %0d wakes, %0d with the mutant's pairs offset, %0d data symbols mapped",
             cycles, words, wakes, swapped_wakes, data_symbols);
    $display("wake_idle_diff: %0d differences, %0d wakes outside the idle predicate, %0d requests for SLEEP not met", diffs, outside, stuck);
    $display("wake_idle_diff: %s", (diffs == 0 && outside == 0 && stuck == 0 && swapped_wakes > 0) ? "PASS" : "FAIL");
    $finish;
  end
endmodule
