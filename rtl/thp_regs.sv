// Register block

module thp_regs #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        ready_ok,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [1:0]  lane0_request,
  output logic [1:0]  lane1_request,

  input  logic [1:0]  lane0_state,
  input  logic [1:0]  lane1_state,
  input  logic [7:0]  lane0_blocks_gray,
  input  logic [7:0]  lane1_blocks_gray,
  input  logic [7:0]  dropped_gray,
  input  logic [7:0]  replaced_gray,
  input  logic [7:0]  applied0_gray,
  input  logic [7:0]  applied1_gray
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h000C;
  localparam logic [15:0] ADDRESS_LANE0_BLOCKS = 16'h0010;
  localparam logic [15:0] ADDRESS_LANE1_BLOCKS = 16'h0014;
  localparam logic [15:0] ADDRESS_TAP_EVENTS = 16'h0018;
  localparam logic [15:0] ADDRESS_REVISION = 16'h001C;

  localparam logic [31:0] ID_VALUE = {16'h5448, 8'h01, 8'(TAPS)};

  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        access;

  logic [1:0]  lane0_request_field;
  logic [1:0]  lane1_request_field;
  logic [31:0] scratch;

  logic [1:0]  lane0_state_sync;
  logic [1:0]  lane1_state_sync;
  logic [7:0]  lane0_blocks_sync;
  logic [7:0]  lane1_blocks_sync;
  logic [7:0]  dropped_sync;
  logic [7:0]  replaced_sync;
  logic [7:0]  applied0_sync;
  logic [7:0]  applied1_sync;

  logic [3:0]  metal_revision;
  logic [31:0] read_value;

  // Register the port
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      request <= reg_req;
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Serve a request in the cycle after it is sampled
  assign access = request & ~reg_ack;

  // Drop the acknowledge with the ready term
  // The ready term falls one edge ahead of the synchronized reset, so the acknowledge falls at the edge at which the reset asserts.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request & ready_ok;
    end
  end

  // Write the control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane0_request_field <= 2'd0;
      lane1_request_field <= 2'd0;
      scratch <= '0;
    end else if (access && write) begin
      if (address == ADDRESS_CTRL) begin
        lane0_request_field <= write_data[1:0];
        lane1_request_field <= write_data[5:4];
      end
      if (address == ADDRESS_SCRATCH) begin
        scratch <= write_data;
      end
    end
  end

  assign lane0_request = lane0_request_field;
  assign lane1_request = lane1_request_field;

  // Synchronize core status and counters
  thp_sync #(.WIDTH(2)) lane0_state_crossing (
    .clk   (clk),
    .reset (reset),
    .d     (lane0_state),
    .q     (lane0_state_sync)
  );

  thp_sync #(.WIDTH(2)) lane1_state_crossing (
    .clk   (clk),
    .reset (reset),
    .d     (lane1_state),
    .q     (lane1_state_sync)
  );

  thp_sync #(.WIDTH(8)) lane0_blocks_crossing (
    .clk   (clk),
    .reset (reset),
    .d     (lane0_blocks_gray),
    .q     (lane0_blocks_sync)
  );

  thp_sync #(.WIDTH(8)) lane1_blocks_crossing (
    .clk   (clk),
    .reset (reset),
    .d     (lane1_blocks_gray),
    .q     (lane1_blocks_sync)
  );

  thp_sync #(.WIDTH(8)) dropped_crossing (
    .clk   (clk),
    .reset (reset),
    .d     (dropped_gray),
    .q     (dropped_sync)
  );

  thp_sync #(.WIDTH(8)) replaced_crossing (
    .clk   (clk),
    .reset (reset),
    .d     (replaced_gray),
    .q     (replaced_sync)
  );

  thp_sync #(.WIDTH(8)) applied0_crossing (
    .clk   (clk),
    .reset (reset),
    .d     (applied0_gray),
    .q     (applied0_sync)
  );

  thp_sync #(.WIDTH(8)) applied1_crossing (
    .clk   (clk),
    .reset (reset),
    .d     (applied1_gray),
    .q     (applied1_sync)
  );

  // Take the metal revision from its tie cells
  thp_metal_revision #(.WIDTH(4), .VALUE(4'h0)) revision (
    .revision (metal_revision)
  );

  // Decode a Gray count
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary = gray;
    for (int shift = 1; shift < 8; shift++) begin
      binary = binary ^ (gray >> shift);
    end
    return binary;
  endfunction

  // Select the read word
  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CTRL: begin
        read_value[1:0] = lane0_request_field;
        read_value[5:4] = lane1_request_field;
      end
      ADDRESS_STATUS: begin
        read_value[1:0] = lane0_state_sync;
        read_value[5:4] = lane1_state_sync;
      end
      ADDRESS_SCRATCH: begin
        read_value = scratch;
      end
      ADDRESS_LANE0_BLOCKS: begin
        read_value[7:0] = gray_to_binary(lane0_blocks_sync);
      end
      ADDRESS_LANE1_BLOCKS: begin
        read_value[7:0] = gray_to_binary(lane1_blocks_sync);
      end
      ADDRESS_TAP_EVENTS: begin
        read_value[7:0] = gray_to_binary(dropped_sync);
        read_value[15:8] = gray_to_binary(replaced_sync);
        read_value[23:16] = gray_to_binary(applied0_sync);
        read_value[31:24] = gray_to_binary(applied1_sync);
      end
      ADDRESS_REVISION: begin
        read_value[3:0] = metal_revision;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Load the read data on a read
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rdata <= '0;
    end else if (access && !write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
