// Lane clock probes

`timescale 1ns/1ps

package lane_clock_state;
  int monitors = 0;
  int macros [2] = '{0, 0};
  int unplaced = 0;
  bit asleep [2] = '{0, 0};
  int window_edge [2] = '{0, 0};
  int latest_window_edge [2] = '{-1, -1};
  longint edges [2] = '{0, 0};
  longint sleeping_cycles [2] = '{0, 0};
  int sleep_stretches [2] = '{0, 0};
  int sleeps_after_running [2] = '{0, 0};
  longint sleeping_edges [2] = '{0, 0};
  real first_sleeping_edge [2] = '{0.0, 0.0};
  int register_probes [2] = '{0, 0};
  longint registers [2] = '{0, 0};
  longint register_edges [2] = '{0, 0};
  longint register_sleeping_edges [2] = '{0, 0};
  int unclocked_pins [2] = '{0, 0};
  int first_sleeping_pin [2] = '{-1, -1};
  real first_sleeping_register_edge [2] = '{0.0, 0.0};

  // Edges allowed after the start of a sleep
  // Lane control enters SLEEP at the boundary edge B and drops gate_enable at
  // B+7, when the count reaches CLOSE_SYMBOL (6), and the gate latch then
  // blocks B+8. The quiet symbol reaches outN_en at B+3 through the mapper and
  // the precoder's d_enable and y_enable stages, which leaves the 4 edges B+4
  // to B+7 after the start. After a core reset the gate enable drops with the
  // synchronizer's last stage, so no edge follows that start.
  localparam int BOUNDARY_WINDOW = 4;
  localparam int RESET_WINDOW = 0;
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
      if (lane_clock_state::window_edge[lane] > lane_clock_state::latest_window_edge[lane])
        lane_clock_state::latest_window_edge[lane] = lane_clock_state::window_edge[lane];
      if (lane_clock_state::asleep[lane]) begin
        if (lane_clock_state::sleeping_edges[lane] == 0) lane_clock_state::first_sleeping_edge[lane] = $realtime;
        lane_clock_state::sleeping_edges[lane]++;
      end
    end
  end
endmodule

// Sleep judge on the design's ports
// A sleep starts, as the testbench sees it, at the first falling edge of core_clk
// with outN_en low after a block, or at the edge at which the core reset leaves
// its three-stage synchronizer. From there the lane is judged while its request
// in CTRL stays SLEEP (0 or 3), core_rst_n stays high and scan_en stays low. Any
// other condition ends the stretch until the next start.
module lane_clock_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic        scan_en,
  input logic        out0_en,
  input logic        out1_en
);
  localparam logic [15:0] CTRL = 16'h0004;

  logic [31:0] ctrl = '0;
  bit ctrl_known = 0;
  bit [2:0] core_sync = 3'b000;
  bit [2:0] reg_sync = 3'b111;
  bit port_request = 0;
  bit port_write = 0;
  logic [15:0] port_address = '0;
  logic [31:0] port_data = '0;
  bit core_released = 0;
  bit started [2] = '{0, 0};
  bit reset_pending [2] = '{0, 0};
  bit from_boundary [2] = '{0, 0};
  int since [2] = '{0, 0};
  bit line_was_on [2] = '{0, 0};
  bit ran [2] = '{0, 0};

  initial lane_clock_state::monitors++;

  // Follow the core reset synchronizer
  always @(posedge core_clk) core_sync <= {core_sync[1:0], core_rst_n};

  // Follow CTRL as the register port loads it
  // The copy takes a write in the cycle after the port is sampled and clears
  // behind the register reset synchronizer, as the design does. A copy that ran
  // ahead of the design could judge a lane that is still being woken.
  always @(posedge reg_clk) begin
    reg_sync <= {reg_sync[1:0], reg_rst_n};
    if (!reg_sync[2]) begin
      ctrl <= '0;
      ctrl_known <= 1;
      port_request <= 0;
      port_write <= 0;
      port_address <= '0;
      port_data <= '0;
    end else begin
      if (port_request && !reg_ack && port_write && port_address == CTRL) ctrl <= port_data;
      port_request <= reg_req;
      port_write <= reg_write;
      port_address <= reg_addr;
      port_data <= reg_wdata;
    end
  end

  function automatic bit is_sleep(logic [31:0] value, int lane);
    logic [1:0] request;
    request = (lane == 0) ? value[1:0] : value[5:4];
    return request == 2'd0 || request == 2'd3;
  endfunction

  // Judge at the falling edge of core_clk
  // The flags are then settled at the rising edges that the probes count.
  always @(negedge core_clk) begin
    bit released_now;
    released_now = core_sync == 3'b111 && !core_released;
    core_released = core_sync == 3'b111;
    for (int lane = 0; lane < 2; lane++) begin
      bit line_on;
      bit quiet;
      int window;
      line_on = (lane == 0) ? out0_en : out1_en;
      quiet = core_rst_n && core_released && !scan_en && ctrl_known && is_sleep(ctrl, lane) && !line_on;
      if (line_on) ran[lane] = 1;
      if (released_now) reset_pending[lane] = 1;

      // Open a stretch at a start, close it on any other condition
      if (!quiet) begin
        started[lane] = 0;
        reset_pending[lane] = 0;
      end else if (reset_pending[lane] || line_was_on[lane]) begin
        started[lane] = 1;
        from_boundary[lane] = !reset_pending[lane];
        reset_pending[lane] = 0;
        since[lane] = 0;
      end else if (started[lane]) begin
        since[lane]++;
      end
      line_was_on[lane] = line_on;

      // Flag the next rising edge as one in the window or one in sleep
      lane_clock_state::window_edge[lane] = 0;
      if (started[lane] && from_boundary[lane] && since[lane] < lane_clock_state::BOUNDARY_WINDOW)
        lane_clock_state::window_edge[lane] = since[lane] + 1;
      window = from_boundary[lane] ? lane_clock_state::BOUNDARY_WINDOW : lane_clock_state::RESET_WINDOW;
      if (started[lane] && since[lane] >= window) begin
        if (!lane_clock_state::asleep[lane]) begin
          lane_clock_state::sleep_stretches[lane]++;
          if (ran[lane]) lane_clock_state::sleeps_after_running[lane]++;
          ran[lane] = 0;
        end
        lane_clock_state::asleep[lane] = 1;
        lane_clock_state::sleeping_cycles[lane]++;
      end else begin
        lane_clock_state::asleep[lane] = 0;
      end
    end
  end

  // Stop judging at once on a core reset or scan_en
  always @(negedge core_rst_n or posedge scan_en) begin
    for (int lane = 0; lane < 2; lane++) begin
      started[lane] = 0;
      reset_pending[lane] = 0;
      lane_clock_state::asleep[lane] = 0;
      lane_clock_state::window_edge[lane] = 0;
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
  .reg_ack    (reg_ack),
  .scan_en    (scan_en),
  .out0_en    (out0_en),
  .out1_en    (out1_en)
);
