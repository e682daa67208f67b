// Lane clock wrapper

`timescale 1ns/1ps

module pollux_thp_lane_clock_tb;

  localparam int BANKS = 4;

  pollux_thp_tb bench ();

  // Give the lane verdict once the bench finishes
  final begin
    int faults;
    faults = 0;
    if (lane_clock_state::monitors != 1) begin
      $display("LANE CLOCK %0d sleep monitors bound to the design, expected 1", lane_clock_state::monitors);
      faults++;
    end
    if (lane_clock_state::unplaced != 0) begin
      $display("LANE CLOCK %0d SRAM macros belong to no lane", lane_clock_state::unplaced);
      faults++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      $display("LANE CLOCK lane %0d: %0d macros, %0d macro edges, %0d registers on %0d clock pins, %0d register edges, %0d pins never clocked",
               lane, lane_clock_state::macros[lane], lane_clock_state::edges[lane], lane_clock_state::registers[lane],
               lane_clock_state::register_probes[lane], lane_clock_state::register_edges[lane],
               lane_clock_state::unclocked_pins[lane]);
      $display("LANE CLOCK lane %0d: %0d sleeping cycles in %0d stretches (%0d after running), %0d macro edges and %0d register edges in sleep, last window edge %0d of %0d",
               lane, lane_clock_state::sleeping_cycles[lane], lane_clock_state::sleep_stretches[lane],
               lane_clock_state::sleeps_after_running[lane], lane_clock_state::sleeping_edges[lane],
               lane_clock_state::register_sleeping_edges[lane], lane_clock_state::latest_window_edge[lane],
               lane_clock_state::BOUNDARY_WINDOW);
      if (lane_clock_state::macros[lane] != BANKS) begin
        $display("LANE CLOCK lane %0d has %0d SRAM macros, expected %0d", lane, lane_clock_state::macros[lane], BANKS);
        faults++;
      end
      if (lane_clock_state::register_probes[lane] == 0) begin
        $display("LANE CLOCK lane %0d has no register probe", lane);
        faults++;
      end
      if (lane_clock_state::sleeping_edges[lane] != 0) begin
        $display("LANE CLOCK lane %0d macro clock ran in sleep, first edge at %0.3f ns", lane,
                 lane_clock_state::first_sleeping_edge[lane]);
        faults++;
      end
      if (lane_clock_state::register_sleeping_edges[lane] != 0) begin
        $display("LANE CLOCK lane %0d register clock ran in sleep, first edge at %0.3f ns on pin %0d", lane,
                 lane_clock_state::first_sleeping_register_edge[lane], lane_clock_state::first_sleeping_pin[lane]);
        faults++;
      end
    end
    if (faults == 0) $display("LANE CLOCK PASS");
    else $display("LANE CLOCK FAIL: %0d faults", faults);
  end

endmodule
