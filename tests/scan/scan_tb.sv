// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  logic       core_clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [7:0] pattern [0:65535];
  int         cycles;
  real        reg_offset;
  string      pattern_file;
  string      result_file;
  int         result;

  pollux_thp dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .in0_tdata  ('0),
    .in0_tvalid (1'b0),
    .in0_tlast  (1'b0),
    .in0_tready (),
    .in1_tdata  ('0),
    .in1_tvalid (1'b0),
    .in1_tlast  (1'b0),
    .in1_tready (),
    .tap_data   ('0),
    .tap_valid  (1'b0),
    .tap_last   (1'b0),
    .tap_ready  (),
    .out0_sym   (),
    .out0_en    (),
    .out1_sym   (),
    .out1_en    (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Read the run's settings
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "scan_tb: needs +cycles, +pattern and +result");
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
  end

  // Run both clocks at 100 MHz
  // reg_clk rises reg_offset ns after core_clk, so that a positive offset
  // tests the crossings from core_clk and a negative one those from reg_clk.
  always #5 core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("reg_offset=%f", reg_offset)) begin
      reg_offset = 0.0;
    end
    #(5.0 + reg_offset);
    forever begin
      reg_clk = ~reg_clk;
      #5;
    end
  end

  // Apply the pattern and record scan_out, both while core_clk is low
  initial begin
    #1;
    result = $fopen(result_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(result, "%02h\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 999) begin
        $display("scan_tb: %0d of %0d shift cycles", cycle + 1, cycles);
      end
    end
    $fclose(result);
    $display("scan_tb: done, reg_clk offset %.1f ns", reg_offset);
    $finish;
  end

endmodule
