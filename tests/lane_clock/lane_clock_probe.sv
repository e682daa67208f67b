// Lane clock probes

`timescale 1ns/1ps

package lane_clock_state;
  int monitors = 0;
  int macros [2] = '{0, 0};
  int unplaced = 0;
  bit asleep [2] = '{0, 0};
  longint edges [2] = '{0, 0};
  longint sleeping_cycles [2] = '{0, 0};
  int sleep_stretches [2] = '{0, 0};
  int sleeps_after_running [2] = '{0, 0};
  longint sleeping_edges [2] = '{0, 0};
  real first_sleeping_edge [2] = '{0.0, 0.0};
endpackage

// Edge counter on one SRAM macro's clock pin
// The pin sits on its lane's gated clock in the RTL and in every netlist, where
// the layout adds clock tree buffers behind the gate and renames its net.
module lane_clock_probe (input logic clock);
  int lane = -1;

  // Find the lane from the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 17 <= path.len(); i++) begin
      if (path.substr(i, i + 16) == "lane0_interleaver") lane = 0;
      if (path.substr(i, i + 16) == "lane1_interleaver") lane = 1;
    end
    if (lane < 0) begin
      lane_clock_state::unplaced++;
      $display("LANE CLOCK macro %s belongs to no lane", path);
    end else begin
      lane_clock_state::macros[lane]++;
    end
  end

  // Count edges, and those in sleep
  always @(posedge clock) begin
    if (lane >= 0) begin
      lane_clock_state::edges[lane]++;
      if (lane_clock_state::asleep[lane]) begin
        if (lane_clock_state::sleeping_edges[lane] == 0) lane_clock_state::first_sleeping_edge[lane] = $realtime;
        lane_clock_state::sleeping_edges[lane]++;
      end
    end
  end
endmodule

// Sleep judge on the design's ports
// A lane must be asleep once its request has been SLEEP (0 or 3), with no CTRL
// write on the port, its outN_en low, both resets released and scan_en low, for
// SETTLE core_clk cycles. SETTLE covers the request crossing, the rest of a wake
// that the request cut short, and the 16 cycles in which the gate closes after
// the boundary into SLEEP.
module lane_clock_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        scan_en,
  input logic        out0_en,
  input logic        out1_en
);
  localparam logic [15:0] CTRL = 16'h0004;
  localparam int SETTLE = 64;

  logic [31:0] ctrl = '0;
  bit ctrl_known = 0;
  int quiet [2] = '{0, 0};
  bit ran [2] = '{0, 0};

  initial lane_clock_state::monitors++;

  // Follow CTRL as the port writes it
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ctrl <= '0;
      ctrl_known <= 1;
    end else if (reg_req && reg_write && reg_addr == CTRL) begin
      ctrl <= reg_wdata;
      ctrl_known <= 1;
    end
  end

  function automatic bit sleep_requested(int lane);
    logic [1:0] request;
    request = (lane == 0) ? ctrl[1:0] : ctrl[5:4];
    return ctrl_known && (request == 2'd0 || request == 2'd3);
  endfunction

  // Judge at the falling edge of core_clk
  // The flag is then settled at the rising edges that the probes count. A reset
  // or scan_en opens a gate at the next rising edge at the earliest, so the block
  // below clears the flag in time.
  always @(negedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      bit line_on;
      bit quiet_now;
      line_on = (lane == 0) ? out0_en : out1_en;
      quiet_now = core_rst_n && reg_rst_n && !scan_en && sleep_requested(lane)
                  && !(reg_req && reg_write && reg_addr == CTRL) && !line_on;
      if (line_on) ran[lane] = 1;
      if (!quiet_now) quiet[lane] = 0;
      else if (quiet[lane] < SETTLE) quiet[lane]++;

      // Count the stretches, and those that follow a running line
      if (quiet[lane] >= SETTLE && !lane_clock_state::asleep[lane]) begin
        lane_clock_state::sleep_stretches[lane]++;
        if (ran[lane]) lane_clock_state::sleeps_after_running[lane]++;
        ran[lane] = 0;
      end
      lane_clock_state::asleep[lane] = quiet[lane] >= SETTLE;
      if (lane_clock_state::asleep[lane]) lane_clock_state::sleeping_cycles[lane]++;
    end
  end

  // Stop judging at once on a reset or scan_en
  always @(negedge core_rst_n or negedge reg_rst_n or posedge scan_en) begin
    for (int lane = 0; lane < 2; lane++) begin
      quiet[lane] = 0;
      lane_clock_state::asleep[lane] = 0;
    end
  end
endmodule

bind fakeram_256x64 lane_clock_probe lane_clock (.clock(clk));

bind pollux_thp lane_clock_monitor lane_sleep (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .reg_clk    (reg_clk),
  .reg_rst_n  (reg_rst_n),
  .reg_req    (reg_req),
  .reg_write  (reg_write),
  .reg_addr   (reg_addr),
  .reg_wdata  (reg_wdata),
  .scan_en    (scan_en),
  .out0_en    (out0_en),
  .out1_en    (out1_en)
);
