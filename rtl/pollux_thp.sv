// Pollux-THP top

module pollux_thp #(
  parameter int TAPS = 20
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [31:0] in0_tdata,
  input  logic        in0_tvalid,
  input  logic        in0_tlast,
  output logic        in0_tready,
  input  logic [31:0] in1_tdata,
  input  logic        in1_tvalid,
  input  logic        in1_tlast,
  output logic        in1_tready,

  input  logic [31:0] tap_data,
  input  logic        tap_valid,
  input  logic        tap_last,
  output logic        tap_ready,

  output logic [9:0]  out0_sym,
  output logic        out0_en,
  output logic [9:0]  out1_sym,
  output logic        out1_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_ready_n;
  logic core_reset_n;
  logic core_ready_ok;
  logic core_reset;
  logic reg_ready_n;
  logic reg_reset_n;
  logic reg_ready_ok;
  logic reg_reset;

  logic [1:0] lane0_request;
  logic [1:0] lane1_request;
  logic [3:0] request_sync;

  logic [1:0]        pending_valid;
  logic [8*TAPS-1:0] pending_taps0;
  logic [8*TAPS-1:0] pending_taps1;
  logic [7:0]        dropped_gray;
  logic [7:0]        replaced_gray;
  logic [7:0]        applied0_gray;
  logic [7:0]        applied1_gray;

  // Lane 0

  logic        lane0_clk;
  logic        lane0_reset;
  logic        lane0_gate_enable;
  logic        lane0_tap_take;
  logic [1:0]  lane0_state;
  logic [7:0]  lane0_blocks_gray;
  logic        lane0_accept;
  logic        lane0_start_read;
  logic        lane0_block_start;
  logic [1:0]  lane0_block_mode;
  logic        lane0_block_data;
  logic [9:0]  lane0_symbol;
  logic        lane0_symbol_valid;
  logic        lane0_symbol_ready;
  logic        lane0_framer_busy;
  logic [9:0]  lane0_code_symbol;
  logic        lane0_code_valid;
  logic        lane0_encoder_busy;
  logic [1:0]  lane0_full;
  logic        lane0_interleaver_busy;
  logic        lane0_data_ready;
  logic        lane0_take;
  logic [19:0] lane0_pair;
  logic [3:0]  lane0_map_level;
  logic [1:0]  lane0_map_mode;

  thp_lane_ctrl lane0_control (
    .clk              (core_clk),
    .reset            (core_reset),
    .request          (request_sync[1:0]),
    .pending_valid    (pending_valid[0]),
    .framer_busy      (lane0_framer_busy),
    .encoder_busy     (lane0_encoder_busy),
    .interleaver_busy (lane0_interleaver_busy),
    .data_ready       (lane0_data_ready),
    .tap_take         (lane0_tap_take),
    .gate_enable      (lane0_gate_enable),
    .lane_reset       (lane0_reset),
    .state            (lane0_state),
    .blocks_gray      (lane0_blocks_gray),
    .accept           (lane0_accept),
    .start_read       (lane0_start_read),
    .block_start      (lane0_block_start),
    .block_mode       (lane0_block_mode),
    .block_data       (lane0_block_data)
  );

  // Hold the gate open during core reset so the reset reaches every lane register
  thp_clock_gate lane0_gate (
    .clk         (core_clk),
    .enable      (lane0_gate_enable | core_reset | ~core_ready_ok),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  thp_framer lane0_framer (
    .clk          (lane0_clk),
    .reset        (lane0_reset),
    .ready_ok     (core_ready_ok),
    .in_tdata     (in0_tdata),
    .in_tvalid    (in0_tvalid),
    .in_tlast     (in0_tlast),
    .in_tready    (in0_tready),
    .accept       (lane0_accept),
    .full         (lane0_full),
    .symbol       (lane0_symbol),
    .symbol_valid (lane0_symbol_valid),
    .symbol_ready (lane0_symbol_ready),
    .busy         (lane0_framer_busy)
  );

  thp_rs_encoder lane0_encoder (
    .clk          (lane0_clk),
    .reset        (lane0_reset),
    .symbol       (lane0_symbol),
    .symbol_valid (lane0_symbol_valid),
    .symbol_ready (lane0_symbol_ready),
    .code_symbol  (lane0_code_symbol),
    .code_valid   (lane0_code_valid),
    .busy         (lane0_encoder_busy)
  );

  thp_interleaver lane0_interleaver (
    .clk         (lane0_clk),
    .reset       (lane0_reset),
    .code_symbol (lane0_code_symbol),
    .code_valid  (lane0_code_valid),
    .full        (lane0_full),
    .busy        (lane0_interleaver_busy),
    .data_ready  (lane0_data_ready),
    .start_read  (lane0_start_read),
    .take        (lane0_take),
    .pair        (lane0_pair)
  );

  thp_mapper lane0_mapper (
    .clk         (lane0_clk),
    .reset       (lane0_reset),
    .block_start (lane0_block_start),
    .block_mode  (lane0_block_mode),
    .block_data  (lane0_block_data),
    .pair        (lane0_pair),
    .take        (lane0_take),
    .map_level   (lane0_map_level),
    .map_mode    (lane0_map_mode)
  );

  thp_precoder #(.TAPS(TAPS)) lane0_precoder (
    .clk          (lane0_clk),
    .reset        (core_reset),
    .flush        (lane0_reset),
    .map_level    (lane0_map_level),
    .map_mode     (lane0_map_mode),
    .tap_take     (lane0_tap_take),
    .pending_taps (pending_taps0),
    .out_sym      (out0_sym),
    .out_en       (out0_en)
  );

  // Lane 1

  logic        lane1_clk;
  logic        lane1_reset;
  logic        lane1_gate_enable;
  logic        lane1_tap_take;
  logic [1:0]  lane1_state;
  logic [7:0]  lane1_blocks_gray;
  logic        lane1_accept;
  logic        lane1_start_read;
  logic        lane1_block_start;
  logic [1:0]  lane1_block_mode;
  logic        lane1_block_data;
  logic [9:0]  lane1_symbol;
  logic        lane1_symbol_valid;
  logic        lane1_symbol_ready;
  logic        lane1_framer_busy;
  logic [9:0]  lane1_code_symbol;
  logic        lane1_code_valid;
  logic        lane1_encoder_busy;
  logic [1:0]  lane1_full;
  logic        lane1_interleaver_busy;
  logic        lane1_data_ready;
  logic        lane1_take;
  logic [19:0] lane1_pair;
  logic [3:0]  lane1_map_level;
  logic [1:0]  lane1_map_mode;

  thp_lane_ctrl lane1_control (
    .clk              (core_clk),
    .reset            (core_reset),
    .request          (request_sync[3:2]),
    .pending_valid    (pending_valid[1]),
    .framer_busy      (lane1_framer_busy),
    .encoder_busy     (lane1_encoder_busy),
    .interleaver_busy (lane1_interleaver_busy),
    .data_ready       (lane1_data_ready),
    .tap_take         (lane1_tap_take),
    .gate_enable      (lane1_gate_enable),
    .lane_reset       (lane1_reset),
    .state            (lane1_state),
    .blocks_gray      (lane1_blocks_gray),
    .accept           (lane1_accept),
    .start_read       (lane1_start_read),
    .block_start      (lane1_block_start),
    .block_mode       (lane1_block_mode),
    .block_data       (lane1_block_data)
  );

  // Hold the gate open during core reset
  thp_clock_gate lane1_gate (
    .clk         (core_clk),
    .enable      (lane1_gate_enable | core_reset | ~core_ready_ok),
    .test_enable (scan_en),
    .gated_clk   (lane1_clk)
  );

  thp_framer lane1_framer (
    .clk          (lane1_clk),
    .reset        (lane1_reset),
    .ready_ok     (core_ready_ok),
    .in_tdata     (in1_tdata),
    .in_tvalid    (in1_tvalid),
    .in_tlast     (in1_tlast),
    .in_tready    (in1_tready),
    .accept       (lane1_accept),
    .full         (lane1_full),
    .symbol       (lane1_symbol),
    .symbol_valid (lane1_symbol_valid),
    .symbol_ready (lane1_symbol_ready),
    .busy         (lane1_framer_busy)
  );

  thp_rs_encoder lane1_encoder (
    .clk          (lane1_clk),
    .reset        (lane1_reset),
    .symbol       (lane1_symbol),
    .symbol_valid (lane1_symbol_valid),
    .symbol_ready (lane1_symbol_ready),
    .code_symbol  (lane1_code_symbol),
    .code_valid   (lane1_code_valid),
    .busy         (lane1_encoder_busy)
  );

  thp_interleaver lane1_interleaver (
    .clk         (lane1_clk),
    .reset       (lane1_reset),
    .code_symbol (lane1_code_symbol),
    .code_valid  (lane1_code_valid),
    .full        (lane1_full),
    .busy        (lane1_interleaver_busy),
    .data_ready  (lane1_data_ready),
    .start_read  (lane1_start_read),
    .take        (lane1_take),
    .pair        (lane1_pair)
  );

  thp_mapper lane1_mapper (
    .clk         (lane1_clk),
    .reset       (lane1_reset),
    .block_start (lane1_block_start),
    .block_mode  (lane1_block_mode),
    .block_data  (lane1_block_data),
    .pair        (lane1_pair),
    .take        (lane1_take),
    .map_level   (lane1_map_level),
    .map_mode    (lane1_map_mode)
  );

  thp_precoder #(.TAPS(TAPS)) lane1_precoder (
    .clk          (lane1_clk),
    .reset        (core_reset),
    .flush        (lane1_reset),
    .map_level    (lane1_map_level),
    .map_mode     (lane1_map_mode),
    .tap_take     (lane1_tap_take),
    .pending_taps (pending_taps1),
    .out_sym      (out1_sym),
    .out_en       (out1_en)
  );

  // Synchronize the resets
  thp_reset_sync core_reset_sync (
    .clk     (core_clk),
    .pin_n   (core_rst_n),
    .ready_n (core_ready_n),
    .reset_n (core_reset_n)
  );

  thp_reset_sync reg_reset_sync (
    .clk     (reg_clk),
    .pin_n   (reg_rst_n),
    .ready_n (reg_ready_n),
    .reset_n (reg_reset_n)
  );

  assign core_ready_ok = core_ready_n;
  assign core_reset = ~core_reset_n;
  assign reg_ready_ok = reg_ready_n;
  assign reg_reset = ~reg_reset_n;

  // Bring the lane requests into the core
  thp_sync #(.WIDTH(4)) request_crossing (
    .clk   (core_clk),
    .reset (core_reset),
    .d     ({lane1_request, lane0_request}),
    .q     (request_sync)
  );

  // Receive tap sets for both lanes
  thp_tap_rx #(.TAPS(TAPS)) tap_receiver (
    .clk           (core_clk),
    .reset         (core_reset),
    .ready_ok      (core_ready_ok),
    .tap_data      (tap_data),
    .tap_valid     (tap_valid),
    .tap_last      (tap_last),
    .tap_ready     (tap_ready),
    .take          ({lane1_tap_take, lane0_tap_take}),
    .pending_valid (pending_valid),
    .pending_taps0 (pending_taps0),
    .pending_taps1 (pending_taps1),
    .dropped_gray  (dropped_gray),
    .replaced_gray (replaced_gray),
    .applied0_gray (applied0_gray),
    .applied1_gray (applied1_gray)
  );

  // Serve the register port
  thp_regs #(.TAPS(TAPS)) registers (
    .clk               (reg_clk),
    .reset             (reg_reset),
    .ready_ok          (reg_ready_ok),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .lane0_request     (lane0_request),
    .lane1_request     (lane1_request),
    .lane0_state       (lane0_state),
    .lane1_state       (lane1_state),
    .lane0_blocks_gray (lane0_blocks_gray),
    .lane1_blocks_gray (lane1_blocks_gray),
    .dropped_gray      (dropped_gray),
    .replaced_gray     (replaced_gray),
    .applied0_gray     (applied0_gray),
    .applied1_gray     (applied1_gray)
  );

  // Drive the scan outputs low
  // The chains are stitched after synthesis, which rewires these ports.
  assign scan_out = '0;

endmodule
