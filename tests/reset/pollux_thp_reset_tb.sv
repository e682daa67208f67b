// Four-state reset bench

`timescale 1ps/1ps

module pollux_thp_reset_tb #(
  parameter int CORE_PERIOD = 1250
);

  localparam int REG_PERIOD = 10030;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int TAP_WORDS = 6;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [31:0] in0_tdata = '0;
  logic        in0_tvalid = 1'b0;
  logic        in0_tlast = 1'b0;
  logic        in0_tready;
  logic [31:0] in1_tdata = '0;
  logic        in1_tvalid = 1'b0;
  logic        in1_tlast = 1'b0;
  logic        in1_tready;
  logic [31:0] tap_data = '0;
  logic        tap_valid = 1'b0;
  logic        tap_last = 1'b0;
  logic        tap_ready;
  logic [9:0]  out0_sym;
  logic        out0_en;
  logic [9:0]  out1_sym;
  logic        out1_en;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pollux_thp dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3217;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Check each domain's outputs once its first reset has run its minimum length
  logic core_armed = 1'b0;
  logic reg_armed = 1'b0;
  int   core_samples = 0;
  int   reg_samples = 0;
  int   errors = 0;
  bit   lane0_seen = 1'b0;
  bit   lane1_seen = 1'b0;
  string phase = "power-up";

  task automatic unknown(input string name, input logic [31:0] value);
    errors++;
    if (errors <= 20) begin
      $display("X/Z on %s = %b at %0t ps, %s", name, value, $time, phase);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(in0_tready)) unknown("in0_tready", 32'(in0_tready));
      if ($isunknown(in1_tready)) unknown("in1_tready", 32'(in1_tready));
      if ($isunknown(tap_ready)) unknown("tap_ready", 32'(tap_ready));
      if ($isunknown(out0_en)) unknown("out0_en", 32'(out0_en));
      if ($isunknown(out1_en)) unknown("out1_en", 32'(out1_en));
      if ($isunknown(out0_sym)) unknown("out0_sym", 32'(out0_sym));
      if ($isunknown(out1_sym)) unknown("out1_sym", 32'(out1_sym));
      if (out0_en === 1'b1) lane0_seen = 1'b1;
      if (out1_en === 1'b1) lane1_seen = 1'b1;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack", 32'(reg_ack));
      if ($isunknown(reg_rdata)) unknown("reg_rdata", reg_rdata);
    end
  end

  // Register access, four-phase
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 20) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("no reg_ack for address %h, %s", address, phase);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 20) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // Send one tap set for a lane
  task automatic send_taps(input int lane);
    for (int word = 0; word < TAP_WORDS; word++) begin
      @(negedge core_clk);
      tap_valid = 1'b1;
      tap_data = word == 0 ? 32'(lane) : $urandom;
      tap_last = word == TAP_WORDS - 1;
      @(posedge core_clk);
      while (tap_ready !== 1'b1) @(posedge core_clk);
    end
    @(negedge core_clk);
    tap_valid = 1'b0;
    tap_last = 1'b0;
  endtask

  // Keep both ingress streams offering words
  always @(posedge core_clk) begin
    if (core_armed) begin
      if (!in0_tvalid || in0_tready === 1'b1) begin
        in0_tvalid <= 1'b1;
        in0_tdata <= $urandom;
        in0_tlast <= ($urandom % 64) == 0;
      end
      if (!in1_tvalid || in1_tready === 1'b1) begin
        in1_tvalid <= 1'b1;
        in1_tdata <= $urandom;
        in1_tlast <= ($urandom % 64) == 0;
      end
    end
  end

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Wake both lanes and load taps, then let traffic run
  task automatic traffic(input int cycles);
    reg_access(1'b1, 16'h0004, 32'h0000_0021);
    send_taps(0);
    send_taps(1);
    reg_access(1'b0, 16'h0008, '0);
    repeat (cycles) @(negedge core_clk);
    reg_access(1'b0, 16'h0018, '0);
  endtask

  int seed = 1;

  initial begin
    void'($urandom(seed));
    $display("reset bench: core_clk %0d ps, reg_clk %0d ps, resets %0d and %0d cycles",
             CORE_PERIOD, REG_PERIOD, CORE_RESET_CYCLES, REG_RESET_CYCLES);

    // Hold both resets from power-up
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_armed = 1'b1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_armed = 1'b1;
        reg_rst_n = 1'b1;
      end
    join
    $display("%0t ps: power-up reset released, outputs checked from here on", $time);
    phase = "after the power-up reset";
    traffic(400);

    // Reset the core alone mid-traffic
    $display("%0t ps: core reset alone", $time);
    phase = "after the core reset alone";
    core_reset();
    traffic(400);

    // Reset the register domain alone
    $display("%0t ps: register reset alone", $time);
    phase = "after the register reset alone";
    fork
      reg_reset();
      repeat (200) @(negedge core_clk);
    join
    reg_access(1'b0, 16'h0000, '0);
    traffic(400);

    // Reset both domains
    $display("%0t ps: both resets", $time);
    phase = "after both resets";
    fork
      core_reset();
      reg_reset();
    join
    reg_access(1'b0, 16'h0004, '0);
    traffic(400);

    $display("checked %0d core_clk and %0d reg_clk samples, lanes running: %0d %0d",
             core_samples, reg_samples, lane0_seen, lane1_seen);
    if (!lane0_seen || !lane1_seen) begin
      errors++;
      $display("a lane never enabled its output, so the traffic did not run");
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d unknown or missing values", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("RESET FAIL: watchdog");
    $finish;
  end

endmodule
