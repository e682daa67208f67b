// Pollux-THP top-level testbench

`timescale 1ns/1ps

module pollux_thp_tb;

  import thp_tb_code::*;

  // State and request codes
  localparam int SLEEP = 0;
  localparam int ACTIVE = 1;
  localparam int TRAIN = 2;

  // Block kinds on the line
  localparam int KIND_SLEEP = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_TRAIN = 2;
  localparam int KIND_DATA = 3;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h000C;
  localparam logic [15:0] ADDRESS_LANE0_BLOCKS = 16'h0010;
  localparam logic [15:0] ADDRESS_LANE1_BLOCKS = 16'h0014;
  localparam logic [15:0] ADDRESS_TAP_EVENTS = 16'h0018;
  localparam logic [15:0] ADDRESS_REVISION = 16'h001C;

  // Metal revision of this release
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0000;

  // Status and counter timelines
  localparam int LINE_STATE0 = 0;
  localparam int LINE_BLOCKS0 = 2;
  localparam int LINE_DROPPED = 4;
  localparam int LINE_REPLACED = 5;
  localparam int LINE_APPLIED0 = 6;
  localparam int LINES = 8;
  localparam int EVENT_SET = 0;
  localparam int EVENT_COUNT = 1;

  // Crossing figures
  // The next block is decided at edge Eo - DECISION_LEAD. A CTRL change REQUEST_COUNTED or more core cycles
  // before that edge counts there, one under REQUEST_MISSED cycles before it waits a block, and one in
  // between may do either.
  localparam int DECISION_LEAD = 36;
  localparam int REQUEST_COUNTED = 5;
  localparam int REQUEST_MISSED = 4;

  // A read shows a value held READ_NEWEST to READ_OLDEST reg_clk cycles before its edge, or while values
  // change faster than every READ_STABLE cycles, the last one that held that long
  localparam int READ_OLDEST = 5;
  localparam int READ_NEWEST = 3;
  localparam int READ_STABLE = 2;

  // Tap events and a core reset reach the counters one edge after the port event
  localparam int COUNT_LAG = 1;
  localparam int RESET_QUIET = 1;      // symbol outputs 0 from Ea + 1

  // Register reset figures in reg_clk cycles
  localparam int READ_ZERO = 4;        // reads 0 up to Rr + 4
  localparam int CTRL_CLEAR = 1;       // CTRL is 0 from Ra + 1

  // Port figures in core cycles
  localparam int READY_FALL = 6;       // tready low by R + 6
  localparam int READY_RISE = 2;       // tready up at Eo - 2
  localparam int WAKE_LEAD = 42;       // first symbol at S + 42
  localparam int GATE_CLOSE = 4;       // gate shut at Es + 4
  localparam int FILL_LATENCY = 2181;  // last word to decision edge

  // Run settings
  string test_name;
  int seed;
  real core_period;
  real reg_period;
  real reg_phase;
  bit workload_run;
  bit verbose;

  // Ports
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic [31:0] source_data [2];
  logic source_valid [2];
  logic source_last [2];
  logic in_ready [2];
  logic [31:0] tap_data;
  logic tap_valid;
  logic tap_last;
  logic tap_ready;
  logic [9:0] out_sym [2];
  logic out_en [2];
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  pollux_thp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .in0_tdata(source_data[0]),
    .in0_tvalid(source_valid[0]),
    .in0_tlast(source_last[0]),
    .in0_tready(in_ready[0]),
    .in1_tdata(source_data[1]),
    .in1_tvalid(source_valid[1]),
    .in1_tlast(source_last[1]),
    .in1_tready(in_ready[1]),
    .tap_data(tap_data),
    .tap_valid(tap_valid),
    .tap_last(tap_last),
    .tap_ready(tap_ready),
    .out0_sym(out_sym[0]),
    .out0_en(out_en[0]),
    .out1_sym(out_sym[1]),
    .out1_en(out_en[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Errors

  int error_count = 0;
  int checks_done = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("error at %0.3f ns: %s", $realtime, message);
    if (error_count == 40) $display("error: further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Clock edges and reset synchronizer replicas

  longint cycle = 0;
  real edge_time [65536];
  bit [2:0] core_sync = 3'b000;
  bit [2:0] core_sync_before = 3'b000;
  bit core_assert_now = 0;
  bit core_release_now = 0;
  longint core_assert_edge = 0;
  real core_release_time = 0.0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    edge_time[cycle & 65535] = $realtime;
    core_sync_before = core_sync;
    core_sync = {core_sync[1:0], core_rst_n};
    core_assert_now = core_sync_before[2] && !core_sync[2];
    core_release_now = !core_sync_before[2] && core_sync[2];
  end

  longint reg_cycle = 0;
  real reg_edge_time [4096];
  bit [2:0] reg_sync = 3'b000;
  bit [2:0] reg_sync_before = 3'b000;
  logic sampled_req;
  logic sampled_write;
  logic [15:0] sampled_addr;
  logic [31:0] sampled_wdata;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_edge_time[reg_cycle & 4095] = $realtime;
    reg_sync_before = reg_sync;
    reg_sync = {reg_sync[1:0], reg_rst_n};
    sampled_req = reg_req;
    sampled_write = reg_write;
    sampled_addr = reg_addr;
    sampled_wdata = reg_wdata;
  end

  function automatic real edge_at(longint edge_number);
    return edge_time[edge_number & 65535];
  endfunction

  // Request timeline per lane, as held in CTRL

  real request_early [2][$];
  real request_late [2][$];
  int request_value [2][$];
  int request_now [2];
  real request_awake_since [2];

  function automatic int request_state(int value);
    return (value == 3) ? SLEEP : value;
  endfunction

  function automatic void request_change(int lane, int value, real early, real late);
    int previous;
    previous = request_state(request_now[lane]);
    request_early[lane].push_back(early);
    request_late[lane].push_back(late);
    request_value[lane].push_back(value);
    request_now[lane] = value;
    if (request_state(value) == SLEEP) request_awake_since[lane] = 1.0e30;
    else if (previous == SLEEP) request_awake_since[lane] = late;
  endfunction

  // States that the request held at some time in [from, to]
  function automatic int request_mask(int lane, real from, real to);
    int mask;
    int current;
    int index;
    current = 0;
    index = 0;
    while (index < request_value[lane].size() && request_late[lane][index] <= from) begin
      current = request_value[lane][index];
      index++;
    end
    mask = 1 << request_state(current);
    while (index < request_value[lane].size() && request_early[lane][index] <= to) begin
      mask |= 1 << request_state(request_value[lane][index]);
      index++;
    end
    return mask;
  endfunction

  // Status and counter timelines, checked against reads at the end

  real line_time [LINES][$];
  int line_kind [LINES][$];
  int line_amount [LINES][$];
  real read_time [$];
  longint read_edge [$];
  logic [15:0] read_address [$];
  logic [31:0] read_data [$];
  real reg_release_times [$];
  longint reg_release_edges [$];

  function automatic void timeline(int line, real at, int kind, int amount);
    line_time[line].push_back(at);
    line_kind[line].push_back(kind);
    line_amount[line].push_back(amount);
  endfunction

  function automatic void timeline_sort(int line);
    int count;
    count = line_time[line].size();
    for (int i = 1; i < count; i++) begin
      real at;
      int kind;
      int amount;
      int j;
      at = line_time[line][i];
      kind = line_kind[line][i];
      amount = line_amount[line][i];
      j = i - 1;
      while (j >= 0 && line_time[line][j] > at) begin
        line_time[line][j + 1] = line_time[line][j];
        line_kind[line][j + 1] = line_kind[line][j];
        line_amount[line][j + 1] = line_amount[line][j];
        j--;
      end
      line_time[line][j + 1] = at;
      line_kind[line][j + 1] = kind;
      line_amount[line][j + 1] = amount;
    end
  endfunction

  function automatic void show_timeline(int line, real at);
    foreach (line_time[line][i]) begin
      if (line_time[line][i] > at - 1000.0 && line_time[line][i] < at + 1000.0) begin
        note($sformatf("timeline %0d: %0.1f ns kind %0d amount %0d", line, line_time[line][i], line_kind[line][i], line_amount[line][i]));
      end
    end
  endfunction

  // Value of a timeline just before time at
  function automatic int timeline_value(int line, real at, int modulus);
    int current;
    current = 0;
    foreach (line_time[line][i]) begin
      if (line_time[line][i] >= at) break;
      current = (line_kind[line][i] == EVENT_SET) ? line_amount[line][i] : current + line_amount[line][i];
    end
    return current % modulus;
  endfunction

  // Whether a read at reg_clk edge edge_number (time at) may return value for this timeline
  function automatic bit timeline_allows(int line, real at, longint edge_number, int value, int modulus);
    real from;
    real to;
    real restart;
    real begin_time [$];
    int held [$];
    int current;
    int first;
    bit allowed;
    bit agreed;
    from = at - READ_OLDEST * reg_period;
    to = at - READ_NEWEST * reg_period;

    // Read 0 until the crossings sample again after a register reset
    restart = -1.0e30;
    foreach (reg_release_edges[i]) begin
      if (edge_number >= reg_release_edges[i] && edge_number <= reg_release_edges[i] + READ_ZERO) return (value == 0);
      if (edge_number > reg_release_edges[i]) restart = reg_release_times[i];
    end

    // Split the timeline into the values held up to the newest sample
    current = 0;
    begin_time.push_back(-1.0e30);
    held.push_back(0);
    foreach (line_time[line][i]) begin
      if (line_time[line][i] > to) break;
      current = (line_kind[line][i] == EVENT_SET) ? line_amount[line][i] : current + line_amount[line][i];
      begin_time.push_back(line_time[line][i]);
      held.push_back(current % modulus);
    end

    // Accept a value held in the window
    allowed = 0;
    first = 0;
    for (int i = 0; i < held.size(); i++) begin
      real end_time;
      end_time = (i + 1 < held.size()) ? begin_time[i + 1] : to;
      if (begin_time[i] <= from) first = i;
      if (end_time >= from && held[i] == value) allowed = 1;
    end

    // Go back past short values to the last one that held for READ_STABLE cycles
    for (int i = first; i >= 0; i--) begin
      real end_time;
      end_time = (i + 1 < held.size()) ? begin_time[i + 1] : to;
      if (held[i] == value) allowed = 1;
      if (end_time - begin_time[i] >= READ_STABLE * reg_period) break;
    end

    // Keep 0 while no two successive samples since the reset have agreed
    if (value == 0 && restart > -1.0e29) begin
      agreed = 0;
      for (real sample = restart + reg_period; sample + reg_period <= to + 0.5 * reg_period && !agreed; sample += reg_period) begin
        agreed = (timeline_value(line, sample, modulus) == timeline_value(line, sample + reg_period, modulus));
      end
      if (!agreed) allowed = 1;
    end
    return allowed;
  endfunction

  // Accepted words and the decoder position per lane

  logic [31:0] accepted_data [2][$];
  bit accepted_last [2][$];
  longint accepted_edge [2][$];
  real accepted_time [2][$];
  int decoded_base [2];
  int decoded_bits [2];
  int words_total [2];

  function automatic int accepted_by(int lane, longint edge_number);
    int count;
    count = accepted_edge[lane].size();
    while (count > 0 && accepted_edge[lane][count - 1] > edge_number) count--;
    return count;
  endfunction

  // Tap sets

  int taps_count = 16;
  bit identity_known = 0;
  int parse_index = 0;
  bit parse_discard = 0;
  int parse_lane = 0;
  logic [8*MAX_TAPS-1:0] parse_taps;
  longint set_edge [2][$];
  real set_time [2][$];
  logic [8*MAX_TAPS-1:0] set_taps [2][$];
  bit set_taken [2][$];
  int taken_index [2];
  int sets_applied [2];
  int sets_complete [2];
  int sets_dropped = 0;

  function automatic void tap_word(logic [31:0] data, bit last, longint edge_number);
    int words;
    words = 1 + (taps_count + 3) / 4;
    if (parse_discard) begin
      if (last) begin
        parse_discard = 0;
        parse_index = 0;
      end
      return;
    end
    if (parse_index == 0) begin
      parse_lane = data[0];
      parse_taps = '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        int tap;
        tap = 4 * (parse_index - 1) + j;
        if (tap < taps_count) parse_taps[8 * tap +: 8] = data[8 * j +: 8];
      end
    end
    if (parse_index == words - 1) begin
      if (last) begin
        set_edge[parse_lane].push_back(edge_number);
        set_time[parse_lane].push_back(edge_at(edge_number));
        set_taps[parse_lane].push_back(parse_taps);
        set_taken[parse_lane].push_back(0);
        sets_complete[parse_lane]++;
      end else begin
        timeline(LINE_DROPPED, edge_at(edge_number) + COUNT_LAG * core_period, EVENT_COUNT, 1);
        sets_dropped++;
        parse_discard = 1;
      end
      parse_index = 0;
    end else if (last) begin
      timeline(LINE_DROPPED, edge_at(edge_number) + COUNT_LAG * core_period, EVENT_COUNT, 1);
      sets_dropped++;
      parse_index = 0;
    end else begin
      parse_index++;
    end
  endfunction

  // Count replacements once no set of this epoch can still be taken
  function automatic void settle_replacements(int lane);
    for (int i = 1; i < set_edge[lane].size(); i++) begin
      if (!set_taken[lane][i - 1]) timeline(LINE_REPLACED, set_time[lane][i] + COUNT_LAG * core_period, EVENT_COUNT, 1);
    end
  endfunction

  // Line checker state

  bit line_running [2];
  int line_count [2];
  longint block_start [2];
  int blocks_seen [2];
  int history [2][MAX_TAPS];
  int taps_now [2][MAX_TAPS];
  int taps_block [2][MAX_TAPS];
  int take_candidate [2];
  int block_y [2][BLOCK_SYMBOLS];
  int block_level [2][BLOCK_SYMBOLS];
  bit block_train_ok [2];
  int block_train_bad [2];
  bit block_idle_ok [2];
  int block_bad_level [2];
  int previous_kind [2];
  int last_kind [2];
  bit lane_asleep [2];
  real asleep_time [2];
  longint ready_asleep_first [2];
  bit wake_reported [2];
  bit ready_log [2][8192];
  int data_blocks [2];
  longint data_start [2][$];
  int data_payload [2][$];
  int kind_count [2][4];

  // Workload cases
  logic [32:0] case_words [2][$];
  int case_levels [2][$];
  int case_generator [$];

  // Block decoding

  bit line_bits [BLOCK_BITS];
  int rs_symbol [RS_SYMBOLS];
  int data_symbol [DATA_SYMBOLS];
  int parity [PARITY_LENGTH];

  function automatic string lane_name(int lane);
    return $sformatf("lane %0d", lane);
  endfunction

  function automatic void decode_block(int lane, longint start);
    int trailer;
    int payload;
    int total;
    bit closing;
    bit mismatch;
    int first_pad;

    // Unmap the levels and read the RS symbols
    for (int n = 0; n < BLOCK_SYMBOLS; n++) begin
      bit [3:0] gray;
      gray = index_to_gray(block_level[lane][n]);
      for (int b = 0; b < 4; b++) line_bits[4 * n + b] = gray[b];
    end
    for (int s = 0; s < RS_SYMBOLS; s++) begin
      int value;
      value = 0;
      for (int j = 0; j < 10; j++) value |= int'(line_bits[10 * s + j]) << j;
      rs_symbol[s] = value;
    end

    // Check each codeword's parity and gather the data symbols
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < PARITY_LENGTH; i++) parity[i] = 0;
      for (int k = 0; k < DATA_LENGTH; k++) begin
        int symbol;
        int feedback;
        symbol = rs_symbol[4 * k + c];
        data_symbol[DATA_LENGTH * c + k] = symbol;
        feedback = symbol ^ parity[PARITY_LENGTH - 1];
        for (int i = PARITY_LENGTH - 1; i > 0; i--) parity[i] = parity[i - 1] ^ gf_multiply(feedback, generator[i]);
        parity[0] = gf_multiply(feedback, generator[0]);
      end
      for (int m = 0; m < PARITY_LENGTH; m++) begin
        int got;
        got = rs_symbol[4 * (DATA_LENGTH + m) + c];
        if (got != parity[PARITY_LENGTH - 1 - m]) begin
          fail($sformatf("%s data block at edge %0d: codeword %0d parity symbol %0d is %03h, expected %03h",
                         lane_name(lane), start, c, DATA_LENGTH + m, got, parity[PARITY_LENGTH - 1 - m]));
          break;
        end
      end
    end

    // Find the frame end from the trailer
    trailer = data_symbol[PAYLOAD_SLOTS];
    closing = (trailer != NO_FRAME_END);
    total = 0;
    if (!closing) begin
      payload = PAYLOAD_BITS;
    end else begin
      total = decoded_bits[lane] / 32 + trailer;
      payload = 32 * total - decoded_bits[lane];
      if (verbose) note($sformatf("%s frame of %0d words from word %0d ends in the block at edge %0d, last word accepted at edge %0d",
                                  lane_name(lane), total, decoded_base[lane], start, accepted_edge[lane][decoded_base[lane] + total - 1]));
      if (trailer > 643 || payload < 0 || payload > PAYLOAD_BITS || total == 0) begin
        fail($sformatf("%s data block at edge %0d: trailer %0d does not fit a frame with %0d bits sent before",
                       lane_name(lane), start, trailer, decoded_bits[lane]));
        payload = (payload < 0) ? 0 : ((payload > PAYLOAD_BITS) ? PAYLOAD_BITS : payload);
      end
    end

    // Compare the payload with the accepted words
    mismatch = 0;
    for (int p = 0; p < payload && !mismatch; p++) begin
      int position;
      int word;
      bit got;
      position = decoded_bits[lane] + p;
      word = decoded_base[lane] + position / 32;
      got = data_symbol[p / 10][p % 10];
      if (word >= accepted_data[lane].size()) begin
        fail($sformatf("%s data block at edge %0d: payload bit %0d belongs to word %0d, but only %0d words were accepted",
                       lane_name(lane), start, p, word, accepted_data[lane].size()));
        mismatch = 1;
      end else if (got != accepted_data[lane][word][position % 32]) begin
        fail($sformatf("%s data block at edge %0d: payload bit %0d (word %0d = %08h, bit %0d) is %0d",
                       lane_name(lane), start, p, word, accepted_data[lane][word], position % 32, got));
        mismatch = 1;
      end
    end

    // Check that frames end exactly at tlast
    for (int word = decoded_base[lane] + decoded_bits[lane] / 32; word < accepted_last[lane].size(); word++) begin
      int last_bit;
      last_bit = 32 * (word - decoded_base[lane]) + 31;
      if (last_bit >= decoded_bits[lane] + payload) break;
      if (accepted_last[lane][word] && !(closing && word == decoded_base[lane] + total - 1)) begin
        fail($sformatf("%s data block at edge %0d: word %0d has tlast but the frame goes on (trailer %0d)",
                       lane_name(lane), start, word, trailer));
        break;
      end
    end

    if (closing) begin
      int last_word;
      last_word = decoded_base[lane] + total - 1;

      // Check that a close without tlast had a request behind it
      if (total > 0 && last_word < accepted_last[lane].size() && !accepted_last[lane][last_word]) begin
        real from;
        real to;
        from = accepted_time[lane][last_word] - READY_FALL * core_period;
        to = (last_word + 1 < accepted_time[lane].size()) ? accepted_time[lane][last_word + 1] : $realtime;
        if ((request_mask(lane, from, to) & ~(1 << ACTIVE)) == 0) begin
          fail($sformatf("%s data block at edge %0d: frame closed after word %0d (accepted at edge %0d), which has no tlast, with no request to leave ACTIVE",
                         lane_name(lane), start, last_word, accepted_edge[lane][last_word]));
        end

        // A block is finished with slot 2054, so a frame that fills it without tlast is still open there
        if (payload == PAYLOAD_BITS) begin
          fail($sformatf("%s data block at edge %0d: frame without tlast ends with slot %0d under trailer %0d, expected 1023 and a block of padding with trailer 0",
                         lane_name(lane), start, PAYLOAD_SLOTS - 1, trailer));
        end
      end

      // Zero fill and pad symbols
      for (int p = payload; p < 10 * ((payload + 9) / 10); p++) begin
        if (data_symbol[p / 10][p % 10] != 0) begin
          fail($sformatf("%s data block at edge %0d: fill bit %0d after the frame end is 1", lane_name(lane), start, p));
          break;
        end
      end
      first_pad = (payload + 9) / 10;
      for (int s = first_pad; s < PAYLOAD_SLOTS; s++) begin
        if (data_symbol[s] != pad_symbol[s - first_pad]) begin
          fail($sformatf("%s data block at edge %0d: slot %0d is %03h, expected pad symbol %0d = %03h",
                         lane_name(lane), start, s, data_symbol[s], s - first_pad, pad_symbol[s - first_pad]));
          break;
        end
      end
      decoded_base[lane] += total;
      decoded_bits[lane] = 0;
    end else begin
      decoded_bits[lane] += PAYLOAD_BITS;
    end

    data_start[lane].push_back(start);
    data_payload[lane].push_back(payload);
  endfunction

  // Compare the first data blocks with the model's levels
  function automatic void compare_workload(int lane, longint start, int number);
    for (int n = 0; n < BLOCK_SYMBOLS; n++) begin
      int expected;
      expected = case_levels[lane][number * BLOCK_SYMBOLS + n];
      if (block_level[lane][n] != expected) begin
        fail($sformatf("%s data block %0d at edge %0d differs from the model at symbol %0d: level index %0d, model %0d",
                       lane_name(lane), number, start, n, block_level[lane][n], expected));
        return;
      end
    end
    note($sformatf("%s data block %0d matches the model", lane_name(lane), number));
  endfunction

  // Block decisions

  // Edge at which the next unsent block was complete at the port, or -1
  function automatic longint block_complete_edge(int lane);
    int last_word;
    last_word = decoded_base[lane] + (decoded_bits[lane] + PAYLOAD_BITS + 31) / 32 - 1;
    for (int word = decoded_base[lane] + decoded_bits[lane] / 32; word < accepted_last[lane].size() && word <= last_word; word++) begin
      if (accepted_last[lane][word] || word == last_word) return accepted_edge[lane][word];
    end
    return -1;
  endfunction

  // Whether the lane is empty at a decision edge
  // A data block's pair is released about 100 symbols before its end, ahead of the decision edge,
  // so the lane is empty there when that block carries the last accepted word. An open tready
  // counts as a word on its way.
  function automatic bit lane_empty(int lane, longint decision);
    int sent;
    sent = decoded_base[lane] + decoded_bits[lane] / 32;
    if (accepted_by(lane, decision - 1) > sent) return 0;
    if (ready_log[lane][(decision - 1) & 8191]) return 0;
    return (decoded_bits[lane] == 0);
  endfunction

  // States that the block starting at edge start may take
  function automatic int allowed_states(int lane, longint start);
    int requests;
    int mask;
    real at;
    longint decision;
    decision = start - DECISION_LEAD;
    at = edge_at(decision);
    requests = request_mask(lane, at - REQUEST_COUNTED * core_period, at - REQUEST_MISSED * core_period);
    if (previous_kind[lane] == KIND_IDLE || previous_kind[lane] == KIND_DATA) begin
      mask = requests & (1 << ACTIVE);
      if (requests & ~(1 << ACTIVE)) begin
        if (lane_empty(lane, decision)) mask |= requests & ~(1 << ACTIVE);
        else mask |= 1 << ACTIVE;
      end
    end else begin
      mask = requests;
    end
    return mask;
  endfunction

  function automatic string mask_name(int mask);
    string text;
    text = "";
    if (mask & 1) text = {text, " SLEEP"};
    if (mask & 2) text = {text, " ACTIVE"};
    if (mask & 4) text = {text, " TRAIN"};
    return (text == "") ? " none" : text;
  endfunction

  // Start a block at edge start, choosing the tap set that an ACTIVE block takes
  function automatic void start_block(int lane, longint start, bit after_wake);
    block_start[lane] = start;
    line_count[lane] = 0;
    blocks_seen[lane]++;
    block_train_ok[lane] = 1;
    block_train_bad[lane] = -1;
    block_idle_ok[lane] = 1;
    block_bad_level[lane] = -1;
    if (after_wake) begin
      for (int k = 0; k < MAX_TAPS; k++) history[lane][k] = 0;
    end
    take_candidate[lane] = -1;
    for (int i = set_edge[lane].size() - 1; i > taken_index[lane]; i--) begin
      if (set_edge[lane][i] <= start - 37) begin
        take_candidate[lane] = i;
        break;
      end
    end
    for (int k = 0; k < MAX_TAPS; k++) begin
      if (take_candidate[lane] >= 0 && k < taps_count) taps_block[lane][k] = $signed(set_taps[lane][take_candidate[lane]][8 * k +: 8]);
      else taps_block[lane][k] = taps_now[lane][k];
    end
  endfunction

  // Invert the precoder for one symbol
  function automatic void add_symbol(int lane, int y);
    int sum;
    int value;
    int level;
    int n;
    n = line_count[lane];
    sum = 0;
    for (int k = 0; k < taps_count; k++) sum += taps_block[lane][k] * history[lane][k];
    value = wrap10(y + ((sum + 64) >>> 7));
    level = ((value & 63) == 32) ? ((value >>> 5) + 15) / 2 : -1;
    block_y[lane][n] = y;
    block_level[lane][n] = level;
    if (level < 0 && block_bad_level[lane] < 0) block_bad_level[lane] = n;
    if (y != (prbs[n] ? 480 : -480) && block_train_ok[lane]) begin
      block_train_ok[lane] = 0;
      block_train_bad[lane] = n;
    end
    if (level != idle_index[n]) block_idle_ok[lane] = 0;
    for (int k = MAX_TAPS - 1; k > 0; k--) history[lane][k] = history[lane][k - 1];
    history[lane][0] = y;
    line_count[lane] = n + 1;
  endfunction

  function automatic bit ready_seen(int lane, longint from, longint to);
    if (from < to - 8000) from = to - 8000;
    for (longint edge_number = from; edge_number <= to; edge_number++) begin
      if (ready_log[lane][edge_number & 8191]) return 1;
    end
    return 0;
  endfunction

  // Classify and check a complete block
  function automatic void finish_block(int lane);
    longint start;
    longint decision;
    int allowed;
    int kind;
    start = block_start[lane];
    decision = start - 35;
    allowed = allowed_states(lane, start);
    if (block_train_ok[lane] && (allowed & (1 << TRAIN))) begin
      kind = KIND_TRAIN;
    end else if (allowed & (1 << ACTIVE)) begin
      kind = block_idle_ok[lane] ? KIND_IDLE : KIND_DATA;
      if (block_bad_level[lane] >= 0) begin
        fail($sformatf("%s ACTIVE block at edge %0d: symbol %0d (Y = %0d) does not invert to a level with the taps in effect",
                       lane_name(lane), start, block_bad_level[lane], block_y[lane][block_bad_level[lane]]));
      end
    end else if (allowed & (1 << TRAIN)) begin
      kind = KIND_TRAIN;
      fail($sformatf("%s TRAIN block at edge %0d: symbol %0d is %0d, expected %0d",
                     lane_name(lane), start, block_train_bad[lane], block_y[lane][block_train_bad[lane]],
                     prbs[block_train_bad[lane]] ? 480 : -480));
    end else begin
      kind = block_train_ok[lane] ? KIND_TRAIN : (block_idle_ok[lane] ? KIND_IDLE : KIND_DATA);
      fail($sformatf("%s block at edge %0d came after a %0d block although the requests allow only%s",
                     lane_name(lane), start, previous_kind[lane], mask_name(allowed)));
    end

    // Take the pending set into an ACTIVE block
    if (kind != KIND_TRAIN) begin
      if (take_candidate[lane] >= 0) begin
        for (int i = taken_index[lane] + 1; i <= take_candidate[lane]; i++) set_taken[lane][i] = (i == take_candidate[lane]);
        taken_index[lane] = take_candidate[lane];
        sets_applied[lane]++;
        timeline(LINE_APPLIED0 + lane, edge_at(decision), EVENT_COUNT, 1);
      end
      for (int k = 0; k < MAX_TAPS; k++) taps_now[lane][k] = taps_block[lane][k];
    end

    timeline(LINE_STATE0 + lane, edge_at(start - 3), EVENT_SET, (kind == KIND_TRAIN) ? TRAIN : ACTIVE);
    if (kind == KIND_IDLE) begin
      longint complete;
      complete = block_complete_edge(lane);
      if (complete >= 0 && complete + FILL_LATENCY <= start - DECISION_LEAD) begin
        fail($sformatf("%s sent an idle block at edge %0d although a full block of words was accepted by edge %0d",
                       lane_name(lane), start, complete));
      end
    end
    if (kind == KIND_TRAIN && ready_seen(lane, start, start + BLOCK_SYMBOLS - READY_RISE - 1)) begin
      fail($sformatf("%s tready was high during the TRAIN block at edge %0d", lane_name(lane), start));
    end
    if (kind == KIND_DATA && block_bad_level[lane] < 0) begin
      timeline(LINE_BLOCKS0 + lane, edge_at(start - 3), EVENT_COUNT, 1);
      if (workload_run && data_blocks[lane] < 3 && case_levels[lane].size() >= 3 * BLOCK_SYMBOLS) begin
        compare_workload(lane, start, data_blocks[lane]);
      end
      decode_block(lane, start);
      data_blocks[lane]++;
    end
    if (verbose) note($sformatf("%s block at edge %0d is of kind %0d, allowed%s", lane_name(lane), start, kind, mask_name(allowed)));
    kind_count[lane][kind]++;
    previous_kind[lane] = kind;
    last_kind[lane] = kind;
    checks_done++;
  endfunction

  // Record what a block cut short by a core reset did to STATUS and the counters
  function automatic void abort_block(int lane);
    longint start;
    start = block_start[lane];
    line_running[lane] = 0;
    if (line_count[lane] == 0) return;
    if (block_train_ok[lane]) begin
      timeline(LINE_STATE0 + lane, edge_at(start - 3), EVENT_SET, TRAIN);
    end else begin
      timeline(LINE_STATE0 + lane, edge_at(start - 3), EVENT_SET, ACTIVE);
      if (!block_idle_ok[lane]) timeline(LINE_BLOCKS0 + lane, edge_at(start - 3), EVENT_COUNT, 1);
      if (take_candidate[lane] >= 0) timeline(LINE_APPLIED0 + lane, edge_at(start - 35), EVENT_COUNT, 1);
    end
  endfunction

  // The line went quiet at a boundary
  function automatic void sleep_boundary(int lane, longint start);
    int allowed;
    allowed = allowed_states(lane, start);
    if (!(allowed & (1 << SLEEP))) begin
      fail($sformatf("%s went to SLEEP at edge %0d after a %0d block, although the requests allow only%s",
                     lane_name(lane), start, previous_kind[lane], mask_name(allowed)));
    end
    timeline(LINE_STATE0 + lane, edge_at(start - 3), EVENT_SET, SLEEP);
    if (verbose) note($sformatf("%s went to SLEEP at edge %0d", lane_name(lane), start));
    previous_kind[lane] = KIND_SLEEP;
    last_kind[lane] = KIND_SLEEP;
    kind_count[lane][KIND_SLEEP]++;
    go_asleep(lane, start);
  endfunction

  function automatic void go_asleep(int lane, longint edge_number);
    lane_asleep[lane] = 1;
    asleep_time[lane] = edge_at(edge_number);
    ready_asleep_first[lane] = -1;
    wake_reported[lane] = 0;
    line_running[lane] = 0;
  endfunction

  // Earliest first symbol after the lane went quiet or left core reset
  // Lane control starts a wake at S + 4, and only once the gate has closed, so the quiet edge puts S at
  // Es + GATE_CLOSE - 3 at the earliest. A core reset release acts as a new request one edge later.
  function automatic real wake_floor(int lane);
    real quiet_floor;
    real reset_floor;
    quiet_floor = asleep_time[lane] + (GATE_CLOSE - 3 + WAKE_LEAD) * core_period;
    reset_floor = core_release_time + (1 + WAKE_LEAD) * core_period;
    return (reset_floor > quiet_floor) ? reset_floor : quiet_floor;
  endfunction

  // The line came up after a sleep
  function automatic void wake_start(int lane, longint start);
    real since;
    real at;
    real floor;
    at = edge_at(start);
    since = request_awake_since[lane];
    floor = wake_floor(lane);

    // Check the first symbol against the wake figure
    if (at < floor) begin
      fail($sformatf("%s woke at edge %0d, %0.1f ns before the first edge that the quiet edge or the core reset release allows",
                     lane_name(lane), start, floor - at));
    end
    if (since < at && at < since + WAKE_LEAD * core_period) begin
      fail($sformatf("%s woke at edge %0d, %0.1f ns after the request, less than %0d cycles",
                     lane_name(lane), start, at - since, WAKE_LEAD));
    end
    if (since < at && at > since + (WAKE_LEAD + 1) * core_period && at > floor) begin
      fail($sformatf("%s woke at edge %0d, %0.1f ns after the request, more than %0d cycles",
                     lane_name(lane), start, at - since, WAKE_LEAD + 1));
    end

    // Check that tready waited for the first block
    if (ready_asleep_first[lane] >= 0 && ready_asleep_first[lane] < start - READY_RISE) begin
      fail($sformatf("%s tready was high at edge %0d while asleep, %0d cycles before the first block",
                     lane_name(lane), ready_asleep_first[lane], start - ready_asleep_first[lane]));
    end
    lane_asleep[lane] = 0;
    line_running[lane] = 1;
    start_block(lane, start, 1);
  endfunction

  // Core reset

  function automatic void core_reset_clear();
    real at;
    at = edge_at(cycle) + COUNT_LAG * core_period;
    for (int lane = 0; lane < 2; lane++) begin
      settle_replacements(lane);
      accepted_data[lane].delete();
      accepted_last[lane].delete();
      accepted_edge[lane].delete();
      accepted_time[lane].delete();
      decoded_base[lane] = 0;
      decoded_bits[lane] = 0;
      set_edge[lane].delete();
      set_time[lane].delete();
      set_taps[lane].delete();
      set_taken[lane].delete();
      taken_index[lane] = -1;
      for (int k = 0; k < MAX_TAPS; k++) begin
        taps_now[lane][k] = 0;
        history[lane][k] = 0;
      end
      previous_kind[lane] = KIND_SLEEP;
      go_asleep(lane, cycle);
      timeline(LINE_STATE0 + lane, at, EVENT_SET, SLEEP);
      timeline(LINE_BLOCKS0 + lane, at, EVENT_SET, 0);
      timeline(LINE_APPLIED0 + lane, at, EVENT_SET, 0);
    end
    timeline(LINE_DROPPED, at, EVENT_SET, 0);
    timeline(LINE_REPLACED, at, EVENT_SET, 0);
    parse_index = 0;
    parse_discard = 0;
  endfunction

  // Ingress sources

  int source_mode [2];
  int source_percent [2];
  int frame_min [2];
  int frame_max [2];
  int frame_left [2];
  int source_budget [2];
  bit source_from_file [2];
  int file_index [2];
  bit source_pending [2];

  function automatic bit next_word(int lane);
    if (source_budget[lane] == 0) return 0;
    if (source_from_file[lane]) begin
      if (file_index[lane] >= case_words[lane].size()) return 0;
      source_data[lane] = case_words[lane][file_index[lane]][31:0];
      source_last[lane] = case_words[lane][file_index[lane]][32];
      file_index[lane]++;
    end else begin
      if (frame_left[lane] <= 0) frame_left[lane] = (frame_max[lane] == 0) ? 32'h7fffffff : $urandom_range(frame_max[lane], frame_min[lane]);
      source_data[lane] = $urandom;
      source_last[lane] = (frame_left[lane] == 1);
      frame_left[lane]--;
    end
    if (source_budget[lane] > 0) source_budget[lane]--;
    return 1;
  endfunction

  // Record a word that transferred at the last rising edge
  function automatic void source_take(int lane);
    accepted_data[lane].push_back(source_data[lane]);
    accepted_last[lane].push_back(source_last[lane]);
    accepted_edge[lane].push_back(cycle);
    accepted_time[lane].push_back(edge_at(cycle));
    words_total[lane]++;
    source_valid[lane] = 0;
    source_data[lane] = $urandom;
    source_last[lane] = $urandom;
    source_pending[lane] = 0;
  endfunction

  function automatic void source_drive(int lane);
    if (!source_valid[lane] && source_mode[lane] != 0) begin
      if (source_mode[lane] == 1 || $urandom_range(99, 0) < source_percent[lane]) begin
        if (next_word(lane)) begin
          source_valid[lane] = 1;
        end
      end
    end
    source_pending[lane] = source_valid[lane] && (in_ready[lane] === 1'b1);
  endfunction

  // Tap source

  logic [31:0] tap_queue_data [$];
  bit tap_queue_last [$];
  longint tap_queue_edge [$];
  int tap_percent = 100;
  bit tap_pending = 0;

  function automatic void tap_take();
    if (tap_queue_edge[0] > 0 && tap_queue_edge[0] != cycle) begin
      fail($sformatf("bench: a timed tap word was due at edge %0d but went at %0d", tap_queue_edge[0], cycle));
    end
    tap_word(tap_data, tap_last, cycle);
    void'(tap_queue_data.pop_front());
    void'(tap_queue_last.pop_front());
    void'(tap_queue_edge.pop_front());
    tap_valid = 0;
    tap_data = $urandom;
    tap_last = $urandom;
    tap_pending = 0;
  endfunction

  function automatic void tap_drive();
    if (!tap_valid && tap_queue_data.size() > 0) begin
      bit go;
      if (tap_queue_edge[0] > 0) go = (cycle + 1 >= tap_queue_edge[0]);
      else go = ($urandom_range(99, 0) < tap_percent);
      if (go) begin
        tap_valid = 1;
        tap_data = tap_queue_data[0];
        tap_last = tap_queue_last[0];
      end
    end
    tap_pending = tap_valid && (tap_ready === 1'b1);
  endfunction

  // Core clock checks, once per cycle on the falling edge

  bit core_checking = 0;

  function automatic void line_step(int lane);
    bit enable;
    int y;
    enable = out_en[lane];
    y = $signed(out_sym[lane]);

    // Hold the checker while a core reset passes through
    if (core_sync != 3'b111) begin
      if (line_running[lane]) abort_block(lane);
      if (!core_sync[2] && cycle >= core_assert_edge + RESET_QUIET && (enable !== 1'b0 || out_sym[lane] !== 10'd0)) begin
        fail($sformatf("%s outputs en %b sym %0d in core reset", lane_name(lane), enable, y));
      end
      return;
    end

    if (enable === 1'b1) begin
      if (!line_running[lane]) begin
        wake_start(lane, cycle);
      end else if (line_count[lane] == BLOCK_SYMBOLS) begin
        start_block(lane, cycle, 0);
      end
      add_symbol(lane, y);
      if (line_count[lane] == BLOCK_SYMBOLS) finish_block(lane);
    end else begin
      if (enable !== 1'b0 || out_sym[lane] !== 10'd0) begin
        fail($sformatf("%s outputs en %b sym %0d while the line is quiet", lane_name(lane), enable, y));
      end
      if (line_running[lane]) begin
        if (line_count[lane] == BLOCK_SYMBOLS) begin
          sleep_boundary(lane, cycle);
        end else begin
          fail($sformatf("%s outN_en fell inside a block, after %0d symbols", lane_name(lane), line_count[lane]));
          abort_block(lane);
          previous_kind[lane] = KIND_SLEEP;
          go_asleep(lane, cycle);
        end
      end
    end
  endfunction

  function automatic void ready_step(int lane);
    real now;
    now = $realtime;
    ready_log[lane][cycle & 8191] = (in_ready[lane] === 1'b1);
    if (!core_sync[2]) begin
      if (in_ready[lane] !== 1'b0) fail($sformatf("%s tready is %b in core reset", lane_name(lane), in_ready[lane]));
      return;
    end
    if (in_ready[lane] !== 1'b0 && in_ready[lane] !== 1'b1) fail($sformatf("%s tready is %b", lane_name(lane), in_ready[lane]));
    if (in_ready[lane] === 1'b1 && !(request_mask(lane, edge_at(cycle) - (READY_FALL - 1) * core_period, now) & (1 << ACTIVE))) begin
      fail($sformatf("%s tready is high although the request has not been ACTIVE for %0d cycles", lane_name(lane), READY_FALL - 1));
    end
    if (lane_asleep[lane] && core_sync == 3'b111) begin
      if (in_ready[lane] === 1'b1 && ready_asleep_first[lane] < 0) ready_asleep_first[lane] = cycle;
      if (ready_asleep_first[lane] >= 0 && cycle == ready_asleep_first[lane] + READY_RISE) begin
        fail($sformatf("%s tready rose at edge %0d while the lane sleeps, and no block followed", lane_name(lane), ready_asleep_first[lane]));
      end
    end
  endfunction

  // A lane asked to leave SLEEP must start a block in time
  function automatic void wake_step(int lane);
    real deadline;
    if (!lane_asleep[lane] || core_sync != 3'b111 || wake_reported[lane]) return;
    if (request_state(request_now[lane]) == SLEEP) return;
    deadline = request_awake_since[lane] + (WAKE_LEAD + 1) * core_period;
    if (wake_floor(lane) > deadline) deadline = wake_floor(lane);
    if (edge_at(cycle) > deadline) begin
      fail($sformatf("%s did not start a block within %0d cycles of the request to leave SLEEP", lane_name(lane), WAKE_LEAD + 1));
      wake_reported[lane] = 1;
    end
  endfunction

  // Transfers are recorded before a reset clear, so that a word at the asserting edge is lost with the rest
  always @(negedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (source_pending[lane]) source_take(lane);
    end
    if (tap_pending) tap_take();

    if (core_assert_now) begin
      core_assert_edge = cycle;
      if (core_checking) core_reset_clear();
    end
    if (core_release_now) begin
      core_release_time = edge_at(cycle);
    end

    if (core_checking) begin
      if (!core_sync[2]) begin
        if (tap_ready !== 1'b0) fail($sformatf("tap_ready is %b in core reset", tap_ready));
      end else if (tap_ready !== 1'b1) begin
        fail($sformatf("tap_ready is %b outside core reset", tap_ready));
      end
      for (int lane = 0; lane < 2; lane++) begin
        line_step(lane);
        ready_step(lane);
        wake_step(lane);
      end
    end

    for (int lane = 0; lane < 2; lane++) source_drive(lane);
    tap_drive();
  end

  // Register port checks, once per reg_clk cycle on the falling edge

  bit reg_checking = 0;
  bit ack_register = 0;
  bit ack_expected = 0;
  bit request_register = 0;
  logic request_write_before;
  logic [15:0] request_addr_before;
  logic [31:0] request_wdata_before;
  logic [31:0] rdata_before;
  bit rdata_known = 0;
  logic [31:0] ctrl_value = 0;
  real ctrl_write_time = 0.0;
  logic [31:0] scratch_value = 0;
  int accesses = 0;
  longint reg_assert_edge = 0;

  function automatic logic [31:0] static_register(logic [15:0] address, output bit known);
    known = 1;
    case (address)
      ADDRESS_ID: begin
        // Leave the first ID read to read_identity, which learns TAPS from it
        known = identity_known;
        return {16'h5448, 8'h01, 8'(taps_count)};
      end
      ADDRESS_CTRL: return ctrl_value & 32'h33;
      ADDRESS_SCRATCH: return scratch_value;
      ADDRESS_REVISION: return REVISION_VALUE;
      ADDRESS_STATUS, ADDRESS_LANE0_BLOCKS, ADDRESS_LANE1_BLOCKS, ADDRESS_TAP_EVENTS: begin
        known = 0;
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void register_write(logic [15:0] address, logic [31:0] data, real at, real late);
    case (address)
      ADDRESS_CTRL: begin
        logic [31:0] previous;
        ctrl_write_time = at;
        previous = ctrl_value;
        ctrl_value = data & 32'h33;
        if (ctrl_value[1:0] != previous[1:0]) request_change(0, ctrl_value[1:0], at, late);
        if (ctrl_value[5:4] != previous[5:4]) request_change(1, ctrl_value[5:4], at, late);
      end
      ADDRESS_SCRATCH: scratch_value = data;
      default: ;
    endcase
  endfunction

  always @(negedge reg_clk) begin
    bit in_reset;
    bit ready_low;
    bit access;
    real at;
    at = reg_edge_time[reg_cycle & 4095];
    in_reset = !reg_sync_before[2];
    ready_low = !reg_sync_before[1];
    ack_expected = (in_reset || ready_low) ? 1'b0 : request_register;
    access = ack_expected && !ack_register;

    if (reg_checking) begin
      if (reg_ack !== ack_expected) begin
        fail($sformatf("reg_ack is %b at reg_clk edge %0d, expected %b (request %b at the edge before)",
                       reg_ack, reg_cycle, ack_expected, request_register));
      end

      if (access) begin
        accesses++;
        if (request_write_before) begin
          register_write(request_addr_before, request_wdata_before, at, at);
          if (rdata_known && reg_rdata !== rdata_before) begin
            fail($sformatf("reg_rdata changed from %08h to %08h on a write", rdata_before, reg_rdata));
          end
        end else begin
          bit known;
          logic [31:0] expected;
          expected = static_register(request_addr_before, known);
          if (known) begin
            if (reg_rdata !== expected) begin
              fail($sformatf("read of %04h returned %08h, expected %08h", request_addr_before, reg_rdata, expected));
            end
          end else begin
            read_time.push_back(at);
            read_edge.push_back(reg_cycle);
            read_address.push_back(request_addr_before);
            read_data.push_back(reg_rdata);
          end
          rdata_known = 1;
        end
      end else if (!in_reset && !ready_low && rdata_known && reg_rdata !== rdata_before) begin
        fail($sformatf("reg_rdata changed from %08h to %08h without a read", rdata_before, reg_rdata));
      end
      if (in_reset || ready_low) rdata_known = 0;
    end

    // An access abandoned at the asserting edge may still write once
    if (ready_low && !in_reset && request_register && !ack_register && request_write_before && request_addr_before == ADDRESS_CTRL) begin
      register_write(request_addr_before, request_wdata_before, at, at);
    end

    // Clear CTRL and SCRATCH with the register reset
    if (reg_sync_before[2] && !reg_sync[2]) begin
      reg_assert_edge = reg_cycle;
      if (ctrl_value[1:0] != 0) request_change(0, 0, at + CTRL_CLEAR * reg_period, at + CTRL_CLEAR * reg_period);
      if (ctrl_value[5:4] != 0) request_change(1, 0, at + CTRL_CLEAR * reg_period, at + CTRL_CLEAR * reg_period);
      ctrl_value = 0;
      scratch_value = 0;
    end
    if (!reg_sync_before[2] && reg_sync[2]) begin
      reg_release_times.push_back(at);
      reg_release_edges.push_back(reg_cycle);
    end

    request_register = in_reset ? 1'b0 : sampled_req;
    request_write_before = sampled_write;
    request_addr_before = sampled_addr;
    request_wdata_before = sampled_wdata;
    ack_register = ack_expected;
    rdata_before = reg_rdata;
  end

  // Register requester

  bit reg_busy = 0;
  int reg_waiting = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    int guard;
    reg_waiting++;
    while (reg_busy) @(negedge reg_clk);
    reg_waiting--;
    reg_busy = 1;
    @(negedge reg_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 400);
    if (guard >= 400) fail($sformatf("no reg_ack for the access to %04h", address));
    value = reg_rdata;
    repeat ($urandom_range(2, 0)) @(negedge reg_clk);
    reg_req = 0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    guard = 0;
    do begin
      @(negedge reg_clk);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 400);
    if (guard >= 400) fail($sformatf("reg_ack stays high after the access to %04h", address));
    reg_busy = 0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic write_ctrl(input int lane0, input int lane1);
    reg_write_word(ADDRESS_CTRL, {26'd0, 2'(lane1), 2'd0, 2'(lane0)});
  endtask

  // Lane 1 keeps its request while lane 0 changes, and the other way round
  task automatic request_lane(input int lane, input int state);
    logic [31:0] value;
    reg_waiting++;
    while (reg_busy) @(negedge reg_clk);
    reg_waiting--;
    value = ctrl_value;
    if (lane == 0) value[1:0] = 2'(state);
    else value[5:4] = 2'(state);
    reg_write_word(ADDRESS_CTRL, value);
  endtask

  // Test helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_edge(input longint edge_number);
    while (cycle < edge_number) @(negedge core_clk);
  endtask

  // First boundary of a running lane at least 64 cycles ahead
  function automatic longint next_start(int lane);
    longint boundary;
    boundary = block_start[lane] + BLOCK_SYMBOLS;
    while (boundary < cycle + 64) boundary += BLOCK_SYMBOLS;
    return boundary;
  endfunction

  task automatic wait_running(input int lane, input int limit);
    int waited;
    waited = 0;
    while (!line_running[lane] && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!line_running[lane]) fail($sformatf("%s did not start within %0d cycles", lane_name(lane), limit));
  endtask

  task automatic wait_asleep(input int lane, input int limit);
    int waited;
    waited = 0;
    while (!lane_asleep[lane] && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!lane_asleep[lane]) fail($sformatf("%s did not go to SLEEP within %0d cycles", lane_name(lane), limit));
  endtask

  task automatic wait_blocks(input int lane, input int count);
    int target;
    int waited;
    target = blocks_seen[lane] + count;
    waited = 0;
    while (blocks_seen[lane] < target && waited < (count + 1) * BLOCK_SYMBOLS + 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (blocks_seen[lane] < target) fail($sformatf("%s sent no block for %0d cycles", lane_name(lane), waited));
  endtask

  // Wait until the lane's last finished block is of this kind
  task automatic wait_kind(input int lane, input int kind, input int limit_blocks);
    int waited;
    waited = 0;
    while (!(last_kind[lane] == kind && (kind == KIND_SLEEP ? lane_asleep[lane] : line_running[lane])) &&
           waited < limit_blocks * BLOCK_SYMBOLS + 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (last_kind[lane] != kind) fail($sformatf("%s sent no block of kind %0d within %0d blocks", lane_name(lane), kind, limit_blocks));
  endtask

  // Wait until every accepted word has come out
  task automatic wait_sent(input int lane, input int limit_blocks);
    int waited;
    waited = 0;
    while ((decoded_base[lane] + decoded_bits[lane] / 32 != accepted_data[lane].size() || decoded_bits[lane] != 0) &&
           waited < limit_blocks * BLOCK_SYMBOLS) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit_blocks * BLOCK_SYMBOLS) fail($sformatf("%s still holds accepted words after %0d blocks", lane_name(lane), limit_blocks));
  endtask

  function automatic logic [8*MAX_TAPS-1:0] random_taps(int size);
    logic [8*MAX_TAPS-1:0] taps;
    taps = '0;
    for (int k = 0; k < taps_count; k++) begin
      int value;
      value = $urandom_range(2 * size, 0) - size;
      taps[8 * k +: 8] = 8'(value);
    end
    return taps;
  endfunction

  function automatic void queue_tap_word(logic [31:0] data, bit last, longint edge_number);
    tap_queue_data.push_back(data);
    tap_queue_last.push_back(last);
    tap_queue_edge.push_back(edge_number);
  endfunction

  // Queue a well-formed set, with its last word at edge last_edge when that is given
  function automatic void queue_tap_set(int lane, logic [8*MAX_TAPS-1:0] taps, longint last_edge);
    int words;
    words = 1 + (taps_count + 3) / 4;
    queue_tap_word(($urandom & ~32'd1) | 32'(lane), 0, (last_edge > 0) ? last_edge - words + 1 : 0);
    for (int w = 0; w < words - 1; w++) begin
      logic [31:0] word;
      word = $urandom;
      for (int j = 0; j < 4; j++) begin
        if (4 * w + j < taps_count) word[8 * j +: 8] = taps[8 * (4 * w + j) +: 8];
      end
      queue_tap_word(word, w == words - 2, (last_edge > 0) ? last_edge - words + 2 + w : 0);
    end
  endfunction

  // A set cut short by tap_last on word count - 1
  function automatic void queue_short_set(int lane, int count);
    queue_tap_word(($urandom & ~32'd1) | 32'(lane), count == 1, 0);
    for (int w = 1; w < count; w++) queue_tap_word($urandom, w == count - 1, 0);
  endfunction

  // A set that runs past its last word, ending with tap_last extra words later
  function automatic void queue_long_set(int lane, int extra);
    int words;
    words = 1 + (taps_count + 3) / 4;
    queue_tap_word(($urandom & ~32'd1) | 32'(lane), 0, 0);
    for (int w = 1; w < words + extra; w++) queue_tap_word($urandom, w == words + extra - 1, 0);
  endfunction

  task automatic wait_taps_sent(input int limit);
    int waited;
    waited = 0;
    while ((tap_queue_data.size() > 0 || tap_valid) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (tap_queue_data.size() > 0) fail("the tap link did not take the queued words");
  endtask

  function automatic void source_random(int lane, int percent, int shortest, int longest);
    source_from_file[lane] = 0;
    source_mode[lane] = (percent >= 100) ? 1 : 2;
    source_percent[lane] = percent;
    frame_min[lane] = shortest;
    frame_max[lane] = longest;
    source_budget[lane] = -1;
  endfunction

  function automatic void source_stop(int lane);
    source_mode[lane] = 0;
  endfunction

  bit status_reader_on = 0;


  task automatic read_counters();
    logic [31:0] value;
    reg_read(ADDRESS_STATUS, value);
    reg_read(ADDRESS_LANE0_BLOCKS, value);
    reg_read(ADDRESS_LANE1_BLOCKS, value);
    reg_read(ADDRESS_TAP_EVENTS, value);
  endtask

  // Drop the register reset pin between clock edges
  task automatic pulse_reg_reset(input int cycles);
    @(negedge reg_clk);
    #(reg_period * 0.23);
    reg_rst_n = 0;
    #(reg_period * cycles);
    reg_rst_n = 1;
  endtask

  // End of a run

  // Put both lanes to sleep and check that every accepted word came out
  task automatic drain_lanes(input int limit_blocks);
    for (int lane = 0; lane < 2; lane++) source_stop(lane);
    write_ctrl(SLEEP, SLEEP);
    for (int lane = 0; lane < 2; lane++) wait_asleep(lane, limit_blocks * BLOCK_SYMBOLS);
    wait_cycles(100);
    for (int lane = 0; lane < 2; lane++) begin
      int sent;
      sent = decoded_base[lane] + decoded_bits[lane] / 32;
      if (sent != accepted_data[lane].size() || decoded_bits[lane] != 0) begin
        fail($sformatf("%s accepted %0d words since the last core reset but sent %0d whole words (%0d bits of an open frame)",
                       lane_name(lane), accepted_data[lane].size(), sent, decoded_bits[lane]));
      end
    end
  endtask

  task automatic settle_reads();
    for (int lane = 0; lane < 2; lane++) settle_replacements(lane);
    for (int line = 0; line < LINES; line++) timeline_sort(line);
    foreach (read_time[i]) begin
      logic [31:0] value;
      value = read_data[i];
      case (read_address[i])
        ADDRESS_STATUS: begin
          if ((value & ~32'h33) != 0) fail($sformatf("STATUS read %08h has bits set outside its fields", value));
          for (int lane = 0; lane < 2; lane++) begin
            int field;
            field = (value >> (4 * lane)) & 3;
            if (!timeline_allows(LINE_STATE0 + lane, read_time[i], read_edge[i], field, 4)) begin
              fail($sformatf("STATUS read at %0.1f ns gives lane %0d state %0d, which the lane did not hold then", read_time[i], lane, field));
              if (verbose) show_timeline(LINE_STATE0 + lane, read_time[i]);
            end
          end
        end
        ADDRESS_LANE0_BLOCKS, ADDRESS_LANE1_BLOCKS: begin
          int lane;
          lane = (read_address[i] == ADDRESS_LANE1_BLOCKS);
          if ((value & ~32'hFF) != 0) fail($sformatf("LANE%0d_BLOCKS read %08h has bits set above bit 7", lane, value));
          if (!timeline_allows(LINE_BLOCKS0 + lane, read_time[i], read_edge[i], value & 255, 256)) begin
            fail($sformatf("LANE%0d_BLOCKS read at %0.1f ns gives %0d, which the count did not hold then", lane, read_time[i], value & 255));
          end
        end
        ADDRESS_TAP_EVENTS: begin
          if (!timeline_allows(LINE_DROPPED, read_time[i], read_edge[i], value[7:0], 256)) begin
            fail($sformatf("TAP_EVENTS read at %0.1f ns gives DROPPED %0d, which the count did not hold then", read_time[i], value[7:0]));
          end
          if (!timeline_allows(LINE_REPLACED, read_time[i], read_edge[i], value[15:8], 256)) begin
            fail($sformatf("TAP_EVENTS read at %0.1f ns gives REPLACED %0d, which the count did not hold then", read_time[i], value[15:8]));
          end
          if (!timeline_allows(LINE_APPLIED0, read_time[i], read_edge[i], value[23:16], 256)) begin
            fail($sformatf("TAP_EVENTS read at %0.1f ns gives APPLIED0 %0d, which the count did not hold then", read_time[i], value[23:16]));
          end
          if (!timeline_allows(LINE_APPLIED0 + 1, read_time[i], read_edge[i], value[31:24], 256)) begin
            fail($sformatf("TAP_EVENTS read at %0.1f ns gives APPLIED1 %0d, which the count did not hold then", read_time[i], value[31:24]));
          end
        end
        default: ;
      endcase
    end
    note($sformatf("%0d register accesses, %0d status and counter reads checked against the line", accesses, read_time.size()));
  endtask

  task automatic finish_run();
    settle_reads();
    for (int lane = 0; lane < 2; lane++) begin
      note($sformatf("%s: %0d words accepted, %0d blocks (%0d idle, %0d data, %0d train, %0d sleep), %0d sets complete, %0d applied",
                     lane_name(lane), words_total[lane], blocks_seen[lane], kind_count[lane][KIND_IDLE], kind_count[lane][KIND_DATA],
                     kind_count[lane][KIND_TRAIN], kind_count[lane][KIND_SLEEP], sets_complete[lane], sets_applied[lane]));
    end
    if (checks_done == 0) fail("no block was checked");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Set-up

  function automatic void read_cases();
    int file;
    string text;
    logic [32:0] value;

    file = $fopen("tests/cases/rs_generator.hex", "r");
    if (file != 0) begin
      while ($fgets(text, file)) begin
        if (text.len() > 0 && text.substr(0, 1) != "//" && $sscanf(text, "%h", value) == 1) case_generator.push_back(int'(value));
      end
      $fclose(file);
      if (case_generator.size() != 31) fail($sformatf("tests/cases/rs_generator.hex holds %0d coefficients, not 31", case_generator.size()));
      for (int i = 0; i < 31 && i < case_generator.size(); i++) begin
        if (case_generator[i] != generator[i]) begin
          fail($sformatf("rs_generator.hex g_%0d = %03h differs from the product of (x - alpha^i), %03h", i, case_generator[i], generator[i]));
        end
        generator[i] = case_generator[i];
      end
    end else begin
      note("tests/cases/rs_generator.hex is missing, so the generator is computed here");
    end

    if (!workload_run) return;
    for (int lane = 0; lane < 2; lane++) begin
      file = $fopen($sformatf("tests/cases/workload_lane%0d_words.hex", lane), "r");
      if (file == 0) begin
        fail($sformatf("tests/cases/workload_lane%0d_words.hex is missing", lane));
      end else begin
        while ($fgets(text, file)) begin
          if (text.len() > 0 && text.substr(0, 1) != "//" && $sscanf(text, "%h", value) == 1) case_words[lane].push_back(value);
        end
        $fclose(file);
      end
      file = $fopen($sformatf("tests/cases/workload_lane%0d_levels.hex", lane), "r");
      if (file == 0) begin
        fail($sformatf("tests/cases/workload_lane%0d_levels.hex is missing", lane));
      end else begin
        while ($fgets(text, file)) begin
          if (text.len() > 0 && text.substr(0, 1) != "//" && $sscanf(text, "%h", value) == 1) case_levels[lane].push_back(int'(value));
        end
        $fclose(file);
      end
      if (case_levels[lane].size() < 3 * BLOCK_SYMBOLS) fail($sformatf("lane %0d model levels hold %0d symbols, not three blocks", lane, case_levels[lane].size()));
    end
  endfunction

  function automatic void clear_state();
    for (int lane = 0; lane < 2; lane++) begin
      source_data[lane] = 0;
      source_valid[lane] = 0;
      source_last[lane] = 0;
      source_mode[lane] = 0;
      source_percent[lane] = 0;
      frame_min[lane] = 1;
      frame_max[lane] = 0;
      frame_left[lane] = 0;
      source_budget[lane] = -1;
      source_from_file[lane] = 0;
      file_index[lane] = 0;
      source_pending[lane] = 0;
      request_now[lane] = 0;
      request_awake_since[lane] = 1.0e30;
      decoded_base[lane] = 0;
      decoded_bits[lane] = 0;
      words_total[lane] = 0;
      taken_index[lane] = -1;
      sets_applied[lane] = 0;
      sets_complete[lane] = 0;
      line_running[lane] = 0;
      line_count[lane] = 0;
      block_start[lane] = 0;
      blocks_seen[lane] = 0;
      take_candidate[lane] = -1;
      previous_kind[lane] = KIND_SLEEP;
      last_kind[lane] = KIND_SLEEP;
      lane_asleep[lane] = 1;
      asleep_time[lane] = 0.0;
      ready_asleep_first[lane] = -1;
      wake_reported[lane] = 0;
      data_blocks[lane] = 0;
      for (int k = 0; k < 4; k++) kind_count[lane][k] = 0;
      for (int k = 0; k < MAX_TAPS; k++) begin
        history[lane][k] = 0;
        taps_now[lane][k] = 0;
        taps_block[lane][k] = 0;
      end
      for (int i = 0; i < 8192; i++) ready_log[lane][i] = 0;
    end
    tap_data = 0;
    tap_valid = 0;
    tap_last = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    parse_taps = '0;
  endfunction

  // Read ID first, since TAPS sets the tap-link format
  task automatic read_identity();
    logic [31:0] value;
    reg_read(ADDRESS_ID, value);
    if (value[31:8] !== 24'h544801 || value[7:0] < 12 || value[7:0] > 20) begin
      fail($sformatf("ID reads %08h", value));
    end else begin
      taps_count = value[7:0];
      identity_known = 1;
    end
  endtask

  // Release both resets at the start
  task automatic start_up();
    core_rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        repeat (5) @(posedge core_clk);
        core_checking = 1;
      end
      begin
        repeat (5) @(posedge reg_clk);
        reg_checking = 1;
      end
    join
    #(reg_period * 2.37);
    core_rst_n = 1;
    #(reg_period * 0.71);
    reg_rst_n = 1;
    wait_cycles(20);
    read_identity();
  endtask

  // Test helpers that time requests against decision points

  bit reg_hold = 0;

  // Read STATUS whenever the port is free
  task automatic status_reader();
    logic [31:0] value;
    while (status_reader_on) begin
      if (!reg_busy && !reg_hold && reg_waiting == 0) reg_read(ADDRESS_STATUS, value);
      else @(negedge reg_clk);
    end
  endtask

  // Write a lane's request so that CTRL changes about offset cycles from a decision point
  task automatic request_near_decision(input int lane, input int state, input int offset);
    longint decision;
    decision = next_start(lane) - 35;
    while (decision + longint'(offset) < cycle + 80) decision += BLOCK_SYMBOLS;
    request_at(lane, state, decision, offset);
  endtask

  task automatic request_at(input int lane, input int state, input longint decision, input int offset);
    real target;
    target = $realtime + real'(decision + longint'(offset) - cycle) * core_period - 0.5 * core_period;
    while ($realtime < target - 2.0 * reg_period - 60.0) @(negedge core_clk);
    reg_hold = 1;
    while (reg_busy) @(negedge core_clk);
    while ($realtime < target - 2.0 * reg_period) @(negedge core_clk);
    request_lane(lane, state);
    reg_hold = 0;
    note($sformatf("%s request %0d reached CTRL %0.1f cycles from the decision point at edge %0d", lane_name(lane), state,
                   (ctrl_write_time - edge_at(cycle)) / core_period + real'(cycle - decision), decision));
  endtask

  // Let the source end its current frame and stop
  task automatic end_frame(input int lane, input int limit);
    int waited;
    if (frame_left[lane] > 0) source_budget[lane] = frame_left[lane];
    else source_budget[lane] = 0;
    waited = 0;
    while ((source_valid[lane] || source_budget[lane] != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    source_mode[lane] = 0;
  endtask

  // Tests

  // Sustained full-rate traffic, the model comparison and the payload rate
  task automatic test_workload();
    real rate [2];
    real slower;
    int first;
    int last;
    first = 1;
    last = 3;
    for (int lane = 0; lane < 2; lane++) begin
      source_from_file[lane] = 1;
      source_mode[lane] = 1;
      source_budget[lane] = -1;
    end
    write_ctrl(ACTIVE, ACTIVE);
    note("both lanes ACTIVE, sources at full rate");
    wait_running(0, 200);
    wait_running(1, 200);
    while ((data_blocks[0] <= last || data_blocks[1] <= last) && cycle < 12 * BLOCK_SYMBOLS) @(negedge core_clk);
    if (data_blocks[0] <= last || data_blocks[1] <= last) fail("the workload did not fill enough data blocks");

    slower = 1.0e9;
    for (int lane = 0; lane < 2; lane++) begin
      longint bits;
      real duration;
      bits = 0;
      rate[lane] = 0.0;
      if (data_start[lane].size() > last) begin
        for (int b = first; b <= last; b++) bits += data_payload[lane][b];
        duration = edge_at(data_start[lane][last] + BLOCK_SYMBOLS - 1) - edge_at(data_start[lane][first]) + core_period;
        rate[lane] = bits * 1000.0 / duration;
        note($sformatf("%s: %0d payload bits in data blocks %0d to %0d over %0.1f ns, %0.2f Mb/s", lane_name(lane), bits, first, last, duration, rate[lane]));
        if (lane == 0) $display("FIGURE steady_from_ns %0.1f", edge_at(data_start[lane][first]));
      end
      if (rate[lane] < slower) slower = rate[lane];
    end
    $display("FIGURE payload_mbps %0.2f", slower);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    read_counters();
    drain_lanes(6);
    read_counters();
  endtask

  // A short active phase, then both lanes asleep with core_clk running
  task automatic test_sleep();
    logic [31:0] value;
    source_random(0, 60, 100, 900);
    source_random(1, 70, 50, 500);
    queue_tap_set(0, random_taps(30), 0);
    queue_tap_set(1, random_taps(30), 0);
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 200);
    wait_blocks(0, 2);
    drain_lanes(5);
    read_counters();
    note("both lanes asleep, quiet stretch");
    $display("FIGURE sleep_from_ns %0.1f", $realtime);
    wait_cycles(30000);
    $display("FIGURE sleep_to_ns %0.1f", $realtime);
    reg_read(ADDRESS_STATUS, value);
    read_counters();

    note("lane 0 is asked to wake after its decision into SLEEP, before the gate closes");
    write_ctrl(ACTIVE, SLEEP);
    wait_running(0, 200);
    wait_blocks(0, 1);
    begin
      longint decision;
      decision = next_start(0) - 35;
      if (decision < cycle + 200) decision += BLOCK_SYMBOLS;
      request_at(0, SLEEP, decision, -40);
      request_at(0, ACTIVE, decision, 12);
    end
    wait_asleep(0, 2 * BLOCK_SYMBOLS);
    wait_running(0, 200);
    note($sformatf("lane 0 sent its first symbol at edge %0d, %0.0f cycles after it went quiet", block_start[0],
                   (edge_at(block_start[0]) - asleep_time[0]) / core_period));
    drain_lanes(3);
    read_counters();
  endtask

  // Random traffic with tap swaps at chosen edges
  task automatic test_swaps();
    longint boundary;
    logic [31:0] value;
    source_random(0, 60, 300, 3000);
    source_random(1, 80, 500, 5000);
    write_ctrl(TRAIN, ACTIVE);
    wait_running(0, 200);
    wait_running(1, 200);

    note("lane 0 gets a set while it trains, then goes ACTIVE with it");
    queue_tap_set(0, random_taps(60), 0);
    wait_taps_sent(200);
    wait_blocks(0, 1);
    request_lane(0, ACTIVE);

    note("lane 1 gets a set whose last word lands at Eo - 37");
    boundary = next_start(1);
    if (boundary - cycle < 200) boundary += BLOCK_SYMBOLS;
    queue_tap_set(1, random_taps(50), boundary - 37);
    wait_taps_sent(BLOCK_SYMBOLS);
    reg_read(ADDRESS_TAP_EVENTS, value);

    note("lane 1 gets a set at Eo - 36, which waits a block");
    boundary += BLOCK_SYMBOLS;
    queue_tap_set(1, random_taps(50), boundary - 36);
    wait_taps_sent(BLOCK_SYMBOLS + 100);

    note("lane 1 gets two more sets before the next boundary, each replacing the one before");
    boundary += BLOCK_SYMBOLS;
    queue_tap_set(1, random_taps(40), boundary - 300);
    wait_taps_sent(BLOCK_SYMBOLS + 100);
    queue_tap_set(1, random_taps(40), boundary - 37);
    wait_taps_sent(400);
    reg_read(ADDRESS_TAP_EVENTS, value);

    note("lane 1 has a set pending when another completes in the take cycle");
    boundary += BLOCK_SYMBOLS;
    queue_tap_set(1, random_taps(60), boundary - 400);
    wait_taps_sent(BLOCK_SYMBOLS + 100);
    queue_tap_set(1, random_taps(60), boundary - 36);
    wait_taps_sent(400);

    note("lane 0 gets sets at Eo - 37 and Eo - 36 of its own boundaries");
    boundary = next_start(0);
    while (boundary - cycle < 200) boundary += BLOCK_SYMBOLS;
    queue_tap_set(0, random_taps(60), boundary - 37);
    wait_taps_sent(BLOCK_SYMBOLS);
    boundary += BLOCK_SYMBOLS;
    queue_tap_set(0, random_taps(60), boundary - 36);
    wait_taps_sent(BLOCK_SYMBOLS + 100);
    read_counters();

    note("random sets for both lanes");
    tap_percent = 40;
    for (int i = 0; i < 6; i++) begin
      queue_tap_set($urandom_range(1, 0), random_taps(127), 0);
      wait_cycles($urandom_range(2500, 300));
    end
    wait_taps_sent(1000);
    wait_blocks(0, 2);
    read_counters();
    drain_lanes(6);
    read_counters();
  endtask

  // Short, long and exact sets, back to back for both lanes
  task automatic test_taplink();
    source_random(0, 30, 100, 600);
    source_random(1, 30, 100, 600);
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 200);
    wait_running(1, 200);

    note("short sets are dropped");
    tap_percent = 70;
    queue_short_set(0, 1);
    queue_short_set(1, 2);
    queue_short_set(0, 4);
    queue_tap_set(1, random_taps(40), 0);
    wait_taps_sent(500);
    read_counters();

    note("long sets are dropped up to the next tap_last");
    queue_long_set(1, 1);
    queue_long_set(0, 3);
    queue_tap_set(0, random_taps(40), 0);
    queue_long_set(1, 7);
    queue_tap_set(1, random_taps(40), 0);
    wait_taps_sent(500);
    read_counters();
    wait_blocks(0, 1);

    note("back-to-back sets for both lanes");
    tap_percent = 100;
    for (int i = 0; i < 6; i++) queue_tap_set(i % 2, random_taps(100), 0);
    queue_short_set(1, 3);
    queue_tap_set(0, random_taps(100), 0);
    queue_tap_set(0, random_taps(100), 0);
    queue_long_set(0, 2);
    queue_tap_set(1, random_taps(100), 0);
    wait_taps_sent(500);
    read_counters();
    wait_blocks(0, 1);
    read_counters();

    note("random well-formed and broken sets");
    tap_percent = 60;
    for (int i = 0; i < 24; i++) begin
      case ($urandom_range(5, 0))
        0: queue_short_set($urandom_range(1, 0), $urandom_range(4, 1));
        1: queue_long_set($urandom_range(1, 0), $urandom_range(5, 1));
        default: queue_tap_set($urandom_range(1, 0), random_taps(127), 0);
      endcase
      if ($urandom_range(3, 0) == 0) wait_cycles($urandom_range(1200, 10));
    end
    wait_taps_sent(3000);
    read_counters();
    wait_blocks(0, 1);
    read_counters();
    drain_lanes(6);
    read_counters();
  endtask

  // Lane 0 requests timed against its decision points
  task automatic states_lane0();
    note("lane 0 goes ACTIVE by a request just before the decision point, with a set pending");
    source_random(0, 50, 200, 900);
    queue_tap_set(0, random_taps(60), 0);
    wait_taps_sent(200);
    request_near_decision(0, ACTIVE, -16);
    wait_blocks(0, 2);

    note("lane 0 gets TRAIN just after a decision point and ACTIVE again before the next");
    request_near_decision(0, TRAIN, 6);
    wait_cycles(2000);
    request_lane(0, ACTIVE);
    wait_blocks(0, 2);

    note("lane 0 goes to TRAIN, then ACTIVE near the decision point with a set at Eo - 36");
    request_lane(0, TRAIN);
    wait_kind(0, KIND_TRAIN, 5);
    queue_tap_set(0, random_taps(60), next_start(0) - 36);
    request_near_decision(0, ACTIVE, -3);
    wait_blocks(0, 2);
    queue_tap_set(0, random_taps(60), 0);
    request_near_decision(0, TRAIN, -1);
    wait_blocks(0, 2);
    request_near_decision(0, ACTIVE, 1);
    wait_blocks(0, 2);

    note("lane 0 is empty when TRAIN is requested before a decision point and ACTIVE just after it");
    end_frame(0, 3 * BLOCK_SYMBOLS);
    wait_sent(0, 4);
    begin
      longint decision;
      decision = next_start(0) - 35;
      if (decision < cycle + 200) decision += BLOCK_SYMBOLS;
      request_at(0, TRAIN, decision, -70);
      source_random(0, 100, 3000, 6000);
      request_at(0, ACTIVE, decision, 6);
    end
    wait_blocks(0, 3);

    note("lane 0 sleeps in mid-packet at full rate");
    source_random(0, 100, 6000, 9000);
    wait_blocks(0, 1);
    request_lane(0, SLEEP);
    wait_asleep(0, 4 * BLOCK_SYMBOLS);
  endtask

  // Lane 1 sleeps after a frame's end and has a wake called off
  task automatic states_lane1();
    note("lane 1 wakes");
    source_random(1, 60, 100, 300);
    request_lane(1, ACTIVE);
    wait_running(1, 200);
    wait_blocks(1, 2);

    note("lane 1 sleeps right after a frame ends with tlast");
    end_frame(1, 3 * BLOCK_SYMBOLS);
    request_lane(1, SLEEP);
    wait_asleep(1, 3 * BLOCK_SYMBOLS);

    note("lane 1 is sent back to SLEEP just after a wake request");
    request_lane(1, ACTIVE);
    request_lane(1, SLEEP);
    wait_cycles(BLOCK_SYMBOLS);

    note("lane 1 wakes again and sleeps in mid-frame");
    source_random(1, 70, 2000, 4000);
    request_lane(1, ACTIVE);
    wait_running(1, 200);
    wait_blocks(1, 2);
    request_lane(1, SLEEP);
    wait_asleep(1, 4 * BLOCK_SYMBOLS);
  endtask

  // Every state change, with STATUS read throughout
  task automatic test_states();
    status_reader_on = 1;
    fork
      status_reader();
    join_none

    note("lane 0 wakes with its source at full rate, lane 1 trains with its source ready");
    source_random(0, 100, 1500, 4000);
    source_random(1, 100, 800, 3000);
    write_ctrl(ACTIVE, TRAIN);
    wait_running(0, 200);
    wait_blocks(0, 3);

    note("lane 0 leaves ACTIVE for TRAIN in mid-frame, lane 1 goes from TRAIN to ACTIVE");
    write_ctrl(TRAIN, ACTIVE);
    wait_kind(0, KIND_TRAIN, 5);
    wait_kind(1, KIND_DATA, 4);

    note("lane 0 sleeps from TRAIN, lane 1 leaves ACTIVE for TRAIN");
    write_ctrl(SLEEP, TRAIN);
    wait_asleep(0, 2 * BLOCK_SYMBOLS);
    wait_kind(1, KIND_TRAIN, 5);

    note("lane 0 trains from SLEEP, lane 1 sleeps from TRAIN");
    write_ctrl(TRAIN, SLEEP);
    wait_kind(0, KIND_TRAIN, 2);
    wait_asleep(1, 2 * BLOCK_SYMBOLS);

    fork
      states_lane0();
      states_lane1();
    join

    status_reader_on = 0;
    drain_lanes(6);
    read_counters();
  endtask

  // Blocks that complete at each cycle around the decision lead
  task automatic lead_lane(input int lane);
    int offset;
    int step;
    int earliest;
    longint target;
    int sweep [4];
    offset = 2232;
    step = 32;
    earliest = -1;
    if (lane == 0) sweep = '{-2, -1, 0, 1};
    else sweep = '{-4, -3, 2, 3};
    target = next_start(lane) + BLOCK_SYMBOLS;
    for (int trial = 0; trial < 10; trial++) begin
      longint begin_edge;
      bit on_time;
      if (trial >= 6) offset = ((earliest < 0) ? 2232 : earliest) + sweep[trial - 6];
      begin_edge = target - 35 - offset;
      while (begin_edge <= cycle + 2) begin
        target += BLOCK_SYMBOLS;
        begin_edge = target - 35 - offset;
      end
      wait_edge(begin_edge - 1);
      frame_min[lane] = 642;
      frame_max[lane] = 642;
      frame_left[lane] = 0;
      source_from_file[lane] = 0;
      source_budget[lane] = 642;
      source_mode[lane] = 1;
      wait_edge(target + 24);
      on_time = line_running[lane] && block_start[lane] == target && !block_idle_ok[lane];
      if (on_time) note($sformatf("%s: a block started %0d cycles before the decision point goes at that boundary", lane_name(lane), offset));
      else note($sformatf("%s: a block started %0d cycles before the decision point goes a block later", lane_name(lane), offset));
      if (trial < 6) begin
        if (on_time) begin
          earliest = offset;
          offset -= step;
        end else begin
          offset += step;
        end
        step = step / 2;
      end
      source_mode[lane] = 0;
      target += on_time ? BLOCK_SYMBOLS : 2 * BLOCK_SYMBOLS;
    end
  endtask

  // Send a frame without tlast that stops one word short of the end of slot 2054
  task automatic fill_to_slot_end(input int lane);
    int waited;
    source_from_file[lane] = 0;
    frame_min[lane] = 0;
    frame_max[lane] = 0;
    frame_left[lane] = 0;
    source_budget[lane] = 16 * PAYLOAD_BITS / 32 - 1;
    source_mode[lane] = 1;
    waited = 0;
    while ((source_budget[lane] != 0 || source_valid[lane]) && waited < 20 * BLOCK_SYMBOLS) begin
      @(negedge core_clk);
      waited++;
    end
    source_mode[lane] = 0;
    if (waited >= 20 * BLOCK_SYMBOLS) fail($sformatf("%s did not take the frame's words within 20 blocks", lane_name(lane)));
  endtask

  // Offer the last word two cycles after CTRL takes the request, so the close meets the word's bits in the framer.
  // The request reaches lane control about five core cycles after reg_ack rises, and the bits need six to leave.
  task automatic close_at_slot_end(input int lane, input int state);
    longint acked;
    wait_cycles(40);
    fork
      request_lane(lane, state);
    join_none
    @(posedge reg_ack);
    acked = cycle;
    repeat (2) @(negedge core_clk);
    source_budget[lane] = 1;
    source_mode[lane] = 1;
    wait_cycles(20);
    source_mode[lane] = 0;
    if (!source_valid[lane]) begin
      note($sformatf("%s took the word that fills slot %0d at edge %0d, %0d cycles after reg_ack rose",
                     lane_name(lane), PAYLOAD_SLOTS - 1, accepted_edge[lane][$], accepted_edge[lane][$] - acked));
    end else begin
      note($sformatf("%s refused the word that fills slot %0d, so the request closed the frame first", lane_name(lane), PAYLOAD_SLOTS - 1));
    end
  endtask

  task automatic test_lead();
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 200);
    wait_running(1, 200);
    fork
      lead_lane(0);
      lead_lane(1);
    join
    wait_blocks(0, 1);

    note("both lanes fill a frame to the end of a block and leave ACTIVE just after its last word");
    fork
      fill_to_slot_end(0);
      fill_to_slot_end(1);
    join
    close_at_slot_end(0, SLEEP);
    close_at_slot_end(1, TRAIN);
    wait_asleep(0, 6 * BLOCK_SYMBOLS);
    wait_kind(1, KIND_TRAIN, 6);
    drain_lanes(4);
    read_counters();
  endtask

  // Every register, unmapped addresses and writes to read-only ones
  task automatic test_regs();
    logic [31:0] value;
    logic [15:0] unmapped [$];
    note("reset values");
    reg_read(ADDRESS_ID, value);
    reg_read(ADDRESS_CTRL, value);
    reg_read(ADDRESS_SCRATCH, value);
    reg_read(ADDRESS_REVISION, value);
    read_counters();

    note("SCRATCH and CTRL patterns");
    reg_write_word(ADDRESS_SCRATCH, 32'hFFFFFFFF);
    reg_read(ADDRESS_SCRATCH, value);
    reg_write_word(ADDRESS_SCRATCH, 32'h5A5A5A5A);
    reg_read(ADDRESS_SCRATCH, value);
    for (int i = 0; i < 8; i++) begin
      reg_write_word(ADDRESS_SCRATCH, $urandom);
      reg_read(ADDRESS_SCRATCH, value);
    end
    reg_write_word(ADDRESS_CTRL, 32'hFFFFFFFF);
    reg_read(ADDRESS_CTRL, value);
    wait_cycles(300);
    reg_write_word(ADDRESS_CTRL, 32'hFFFFFFCC);
    reg_read(ADDRESS_CTRL, value);
    reg_write_word(ADDRESS_CTRL, 32'h00000033);
    reg_read(ADDRESS_CTRL, value);
    reg_write_word(ADDRESS_CTRL, 32'h00000000);
    reg_read(ADDRESS_CTRL, value);

    note("writes to read-only registers are ignored");
    reg_write_word(ADDRESS_ID, $urandom);
    reg_read(ADDRESS_ID, value);
    reg_write_word(ADDRESS_STATUS, 32'hFFFFFFFF);
    reg_read(ADDRESS_STATUS, value);
    reg_write_word(ADDRESS_LANE0_BLOCKS, 32'hFFFFFFFF);
    reg_read(ADDRESS_LANE0_BLOCKS, value);
    reg_write_word(ADDRESS_LANE1_BLOCKS, 32'hFFFFFFFF);
    reg_read(ADDRESS_LANE1_BLOCKS, value);
    reg_write_word(ADDRESS_TAP_EVENTS, 32'hFFFFFFFF);
    reg_read(ADDRESS_TAP_EVENTS, value);

    note("REVISION reads the metal revision and ignores writes");
    reg_write_word(ADDRESS_REVISION, 32'hFFFFFFFF);
    reg_read(ADDRESS_REVISION, value);
    reg_write_word(ADDRESS_REVISION, 32'h0000000F);
    reg_read(ADDRESS_REVISION, value);
    reg_write_word(ADDRESS_REVISION, $urandom);
    reg_read(ADDRESS_REVISION, value);
    reg_read(ADDRESS_ID, value);

    note("unmapped addresses read 0 and ignore writes");
    unmapped = '{16'h001D, 16'h001E, 16'h001F, 16'h0020, 16'h0024, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC,
                 16'hFFFF, 16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h000D, 16'h000E, 16'h0011, 16'h001B};
    for (int i = 0; i < 12; i++) begin
      logic [15:0] address;
      address = $urandom;
      if (address > 16'h001F) unmapped.push_back(address);
    end
    reg_write_word(ADDRESS_SCRATCH, 32'h600DF00D);
    reg_write_word(ADDRESS_CTRL, 32'h00000000);
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], $urandom);
      reg_read(unmapped[i], value);
    end
    reg_read(ADDRESS_SCRATCH, value);
    reg_read(ADDRESS_CTRL, value);

    note("STATUS and counters while the lanes change state");
    source_random(0, 50, 100, 700);
    queue_tap_set(0, random_taps(30), 0);
    queue_tap_set(1, random_taps(30), 0);
    reg_write_word(ADDRESS_CTRL, 32'h00000021);
    for (int i = 0; i < 60; i++) begin
      reg_read(ADDRESS_STATUS, value);
      reg_read(unmapped[i % unmapped.size()], value);
    end
    wait_blocks(0, 1);
    read_counters();
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: reg_read(ADDRESS_STATUS, value);
        1: reg_read(ADDRESS_TAP_EVENTS, value);
        2: reg_read(ADDRESS_LANE0_BLOCKS, value);
        default: reg_write_word(ADDRESS_SCRATCH, $urandom);
      endcase
    end
    drain_lanes(4);
    read_counters();
    reg_read(ADDRESS_ID, value);
  endtask

  // Queue a set whose words straddle the reset
  task automatic reset_core_round(input int round, input bit write_during);
    longint last_edge;
    longint assert_edge;
    wait_taps_sent(400);
    last_edge = cycle + 40;
    queue_tap_set(round % 2, random_taps(40), last_edge);
    assert_edge = last_edge - 5 + (round % 8);
    if (write_during) begin
      wait_edge(assert_edge - 14);
      fork
        write_ctrl((round % 4 == 2) ? TRAIN : ACTIVE, ACTIVE);
      join_none
    end
    wait_edge(assert_edge - 3);
    #(core_period * (0.05 + 0.04 * (round % 10)));
    core_rst_n = 0;
    #(core_period * 8);
    core_rst_n = 1;
    note($sformatf("core reset %0d asserted at edge %0d, the set's last word was due at %0d", round, core_assert_edge, last_edge));
    tap_queue_data.delete();
    tap_queue_last.delete();
    tap_queue_edge.delete();
    tap_percent = 100;
    queue_tap_set($urandom_range(1, 0), random_taps(40), 0);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    source_random(0, 100, 2000, 6000);
    source_random(1, 60, 200, 2000);
    tap_percent = 80;
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 200);
    wait_blocks(0, 2);
    for (int round = 0; round < 10; round++) begin
      case (round % 3)
        0: write_ctrl(ACTIVE, ACTIVE);
        1: begin
          write_ctrl(TRAIN, SLEEP);
          write_ctrl(ACTIVE, ACTIVE);
        end
        default: ;
      endcase
      if (round == 7) write_ctrl(SLEEP, ACTIVE);
      reset_core_round(round, round % 3 == 2);
      if (round % 4 == 3) wait_blocks(1, 2);
      else wait_cycles($urandom_range(4000, 1200));
    end
    note("core reset while both lanes sleep with taps in effect, which must come back as zero");
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 400);
    wait_running(1, 400);
    tap_percent = 100;
    queue_tap_set(0, random_taps(100), 0);
    queue_tap_set(1, random_taps(100), 0);
    wait_taps_sent(100);
    wait_blocks(0, 2);
    drain_lanes(6);
    wait_cycles(200);
    @(negedge core_clk);
    #(core_period * 0.31);
    core_rst_n = 0;
    #(core_period * 8);
    core_rst_n = 1;
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 400);
    wait_blocks(0, 2);
    drain_lanes(6);
    read_counters();
  endtask

  // Place the clear of CTRL by a register reset in a window of core cycles around a decision edge
  // The clear lands on a reg_clk edge, so the test looks ahead over both lanes for a decision edge whose
  // reg_clk phase puts that edge in the window, and drops the pin three reg_clk cycles before it.
  task automatic reset_at_decision(input real window_from, input real window_to);
    longint decision;
    real decision_time;
    real clear_time;
    real best_time;
    real best_offset;
    int best_lane;
    best_time = 1.0e30;
    best_lane = -1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int block = 0; block < 12; block++) begin
        decision = next_start(lane) + block * BLOCK_SYMBOLS - DECISION_LEAD;
        decision_time = edge_at(cycle) + real'(decision - cycle) * core_period;
        clear_time = reg_phase + $floor((decision_time + window_to * core_period - reg_phase) / reg_period) * reg_period;
        if (clear_time >= decision_time + window_from * core_period && clear_time < best_time &&
            clear_time > $realtime + 5.0 * reg_period) begin
          best_time = clear_time;
          best_offset = (clear_time - decision_time) / core_period;
          best_lane = lane;
        end
      end
    end
    if (best_lane < 0) begin
      fail("bench: no decision edge in reach fits the reset window");
      return;
    end

    // Drop the pin 3.3 cycles ahead, so that its fourth low sample is taken at best_time
    reg_hold = 1;
    #(best_time - 3.3 * reg_period - $realtime);
    reg_rst_n = 0;
    #(reg_period * 4);
    reg_rst_n = 1;
    reg_hold = 0;
    note($sformatf("register reset cleared CTRL %0.1f cycles from a decision edge of %s", best_offset, lane_name(best_lane)));
  endtask

  // Register reset alone, in every phase of a handshake
  task automatic test_reset_reg();
    source_random(0, 80, 1000, 4000);
    source_random(1, 80, 300, 2000);
    queue_tap_set(0, random_taps(40), 0);
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 200);
    wait_running(1, 200);
    wait_cycles(3000);
    for (int round = 0; round < 9; round++) begin
      int offset;
      offset = round - 3;
      if (offset < 0) begin
        fork
          pulse_reg_reset(4);
        join_none
        repeat (-offset) @(posedge reg_clk);
      end
      fork
        begin
          logic [31:0] value;
          case (round % 3)
            0: reg_read(ADDRESS_STATUS, value);
            1: reg_write_word(ADDRESS_SCRATCH, $urandom);
            default: write_ctrl(ACTIVE, ACTIVE);
          endcase
        end
      join_none
      if (offset >= 0) begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge reg_clk);
        pulse_reg_reset(4);
      end else begin
        wait (reg_rst_n === 1'b1);
      end
      note($sformatf("register reset %0d asserted at reg_clk edge %0d", round, reg_assert_edge));
      read_counters();
      write_ctrl(ACTIVE, ACTIVE);
      wait_cycles($urandom_range(2500, 800));
    end

    note("STATUS reads from 3 to 6 cycles after the register reset releases");
    for (int delay = 3; delay <= 6; delay++) begin
      logic [31:0] value;
      pulse_reg_reset(4);
      repeat (delay) @(negedge reg_clk);
      reg_read(ADDRESS_STATUS, value);
      write_ctrl(ACTIVE, ACTIVE);
      wait_cycles(400);
    end

    note("register reset clears CTRL just in time for a decision edge of a training lane, and just too late");
    source_stop(0);
    source_stop(1);
    for (int round = 0; round < 2; round++) begin
      write_ctrl(TRAIN, TRAIN);
      wait_kind(0, KIND_TRAIN, 6);
      wait_kind(1, KIND_TRAIN, 6);
      if (round == 0) reset_at_decision(-11.5, -5.5);
      else reset_at_decision(-3.5, 2.5);
      wait_cycles(BLOCK_SYMBOLS + 200);
    end
    write_ctrl(ACTIVE, ACTIVE);
    source_random(0, 80, 1000, 4000);
    source_random(1, 80, 300, 2000);

    note("register reset alone puts the lanes to sleep and keeps the counters");
    pulse_reg_reset(5);
    read_counters();
    wait_asleep(0, 4 * BLOCK_SYMBOLS);
    wait_asleep(1, 4 * BLOCK_SYMBOLS);
    read_counters();
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 400);
    wait_blocks(0, 2);
    drain_lanes(6);
    read_counters();
  endtask

  // Both resets together
  task automatic test_reset_both();
    tap_percent = 70;
    for (int round = 0; round < 6; round++) begin
      source_random(0, $urandom_range(100, 40), 100, 3000);
      source_random(1, $urandom_range(100, 40), 100, 3000);
      queue_tap_set($urandom_range(1, 0), random_taps(60), 0);
      write_ctrl(ACTIVE, ACTIVE);
      wait_running(0, 400);
      if (round % 3 == 2) wait_blocks(0, 2);
      else wait_cycles($urandom_range(5000, 800));
      #($urandom_range(9000, 0) * 0.001);
      fork
        begin
          core_rst_n = 0;
          #(core_period * (8 + $urandom_range(3, 0)));
          core_rst_n = 1;
        end
        begin
          #($urandom_range(3000, 0) * 0.001);
          reg_rst_n = 0;
          #(reg_period * 4);
          reg_rst_n = 1;
        end
      join
      note($sformatf("both resets pulsed, round %0d", round));
      queue_tap_set($urandom_range(1, 0), random_taps(60), 0);
    end
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 400);
    wait_blocks(0, 2);
    drain_lanes(6);
    read_counters();
  endtask

  // Random start, then random resets of either domain or both
  task automatic test_reset_random();
    logic [31:0] value;
    for (int lane = 0; lane < 2; lane++) source_random(lane, $urandom_range(100, 10), $urandom_range(300, 1), $urandom_range(5000, 300));
    tap_percent = $urandom_range(100, 20);
    reg_write_word(ADDRESS_CTRL, $urandom);
    for (int round = 0; round < 9; round++) begin
      int which;
      for (int i = 0; i < 3; i++) begin
        case ($urandom_range(5, 0))
          0: reg_write_word(ADDRESS_CTRL, {26'd0, 2'($urandom_range(2, 1)), 2'd0, 2'($urandom_range(2, 0))});
          1: queue_tap_set($urandom_range(1, 0), random_taps(127), 0);
          2: queue_short_set($urandom_range(1, 0), $urandom_range(4, 1));
          3: reg_read(ADDRESS_STATUS, value);
          4: reg_write_word(ADDRESS_SCRATCH, $urandom);
          default: read_counters();
        endcase
      end
      wait_cycles($urandom_range(6000, 300));
      which = $urandom_range(2, 0);
      fork
        if (which != 1) begin
          #($urandom_range(1250, 0) * 0.001);
          core_rst_n = 0;
          #(core_period * (8 + $urandom_range(12, 0)));
          core_rst_n = 1;
        end
        if (which != 0) begin
          #($urandom_range(10000, 0) * 0.001);
          reg_rst_n = 0;
          #(reg_period * (4 + $urandom_range(4, 0)));
          reg_rst_n = 1;
        end
      join
      if (which == 0) note($sformatf("reset round %0d: core", round));
      else if (which == 1) note($sformatf("reset round %0d: register", round));
      else note($sformatf("reset round %0d: both", round));
      if ($urandom_range(1, 0)) reg_read(ADDRESS_CTRL, value);
    end
    write_ctrl(ACTIVE, ACTIVE);
    wait_running(0, 400);
    wait_blocks(0, 2);
    drain_lanes(6);
    read_counters();
  endtask

  // Random mix of requests, traffic, tap sets and reads
  task automatic test_random();
    logic [31:0] value;
    for (int step = 0; step < 24; step++) begin
      case ($urandom_range(9, 0))
        0, 1, 2: reg_write_word(ADDRESS_CTRL, {26'd0, 2'($urandom_range(9, 0) < 7 ? 1 : $urandom_range(3, 0)), 2'd0,
                                              2'($urandom_range(9, 0) < 7 ? 1 : $urandom_range(3, 0))});
        3: source_random(0, $urandom_range(100, 5), $urandom_range(400, 1), $urandom_range(6000, 400));
        4: source_random(1, $urandom_range(100, 5), $urandom_range(400, 1), $urandom_range(6000, 400));
        5: begin
          tap_percent = $urandom_range(100, 10);
          for (int i = 0; i < 3; i++) queue_tap_set($urandom_range(1, 0), random_taps(127), 0);
        end
        6: queue_long_set($urandom_range(1, 0), $urandom_range(4, 1));
        7: read_counters();
        8: begin
          reg_read(16'($urandom_range(7, 0) * 4), value);
          reg_write_word(ADDRESS_SCRATCH, $urandom);
        end
        default: begin
          int lane;
          lane = $urandom_range(1, 0);
          if (line_running[lane]) request_near_decision(lane, $urandom_range(2, 0), $urandom_range(12, 0) - 6);
        end
      endcase
      wait_cycles($urandom_range(5000, 200));
    end
    drain_lanes(6);
    read_counters();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "sleep": test_sleep();
      "swaps": test_swaps();
      "taplink": test_taplink();
      "states": test_states();
      "lead": test_lead();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "reset_random": test_reset_random();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    clear_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    reg_period = 10.03;
    reg_phase = 3.217;
    void'($urandom(seed));
    workload_run = (test_name == "workload");
    verbose = $test$plusargs("verbose");
    build_tables();
    read_cases();
    $display("test %s, seed %0d, core_clk %0.4f ns, reg_clk %0.3f ns", test_name, seed, core_period, reg_period);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(2.0e6);
        $display("BENCH FAIL: watchdog at 2 ms");
        $finish;
      end
      begin
        wait (error_count >= 200);
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
    join_none

    start_up();
    run_test();
    finish_run();
  end

endmodule
