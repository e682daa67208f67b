// Lane state crossing under skew

`timescale 1ns/1ps

module regs_state_skew_tb;

  localparam real PERIOD_NS = 10.0;
  localparam real SKEW_NS = 0.2;
  localparam int TRANSITIONS = 16;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = ADDRESS_STATUS;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  lane0_request;
  logic [1:0]  lane1_request;
  logic [1:0]  lane1_state = 2'd1;

  int reads = 0;
  int torn = 0;
  int stale = 0;

  thp_regs #(.TAPS(20)) dut (
    .clk               (clk),
    .reset             (reset),
    .ready_ok          (1'b1),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .lane0_request     (lane0_request),
    .lane1_request     (lane1_request),
    .lane0_state       (2'd0),
    .lane1_state       (lane1_state),
    .lane0_blocks_gray (8'd0),
    .lane1_blocks_gray (8'd0),
    .dropped_gray      (8'd0),
    .replaced_gray     (8'd0),
    .applied0_gray     (8'd0),
    .applied1_gray     (8'd0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Read STATUS every second cycle, starting on the given edge parity
  task automatic read_stream(input int cycles, input int phase);
    repeat (phase) @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle += 2) begin
      #(PERIOD_NS / 4) reg_req = 1'b1;
      @(posedge clk);
      #(PERIOD_NS / 4) reg_req = 1'b0;
      @(posedge clk);
    end
  endtask

  // Swap ACTIVE and TRAIN with bit 1 leading the edge and bit 0 trailing it
  // The edge between them samples both bits high, a code the core never drives.
  task automatic skewed_swap();
    logic [1:0] target;
    target = ~lane1_state;
    @(posedge clk);
    #(PERIOD_NS - SKEW_NS);
    if (target[1]) lane1_state[1] = 1'b1; else lane1_state[0] = 1'b1;
    #(2 * SKEW_NS);
    if (target[1]) lane1_state[0] = 1'b0; else lane1_state[1] = 1'b0;
  endtask

  // Check each read of the lane 1 field
  always @(posedge clk) begin
    if (reg_ack && !reset) begin
      reads++;
      if (reg_rdata[5:4] != 2'd1 && reg_rdata[5:4] != 2'd2) begin
        torn++;
        $display("regs_state_skew: read %0d at %t shows lane 1 state %0d, which the core never held",
                 reads, $time, reg_rdata[5:4]);
      end
      if (reg_rdata[1:0] != 2'd0)
        stale++;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("regs_state_skew: %0d skewed state changes on lane 1, reads every second cycle", TRANSITIONS);

    // Reset, then let the level settle
    repeat (4) @(posedge clk);
    #1 reset = 1'b0;
    repeat (8) @(posedge clk);

    // Sweep the read phase against the torn sample
    for (int transition = 0; transition < TRANSITIONS; transition++) begin
      fork
        skewed_swap();
        read_stream(12, transition % 2);
      join
      repeat (6) @(posedge clk);
    end

    $display("regs_state_skew: %0d reads, %0d torn, %0d wrong on lane 0", reads, torn, stale);
    if (reads < 4 * TRANSITIONS || torn != 0 || stale != 0) begin
      $display("regs_state_skew: FAIL");
      $fatal(1);
    end
    $display("regs_state_skew: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD_NS * 2000);
    $display("regs_state_skew: FAIL, watchdog");
    $fatal(1);
  end

endmodule
