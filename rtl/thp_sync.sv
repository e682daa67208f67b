// Level synchronizer

module thp_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] previous;

  // Resample the foreign level
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  // Accept a word only when two samples agree
  always_ff @(posedge clk) begin
    if (reset) begin
      previous <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      previous <= stage2;
      if (stage2 == previous) begin
        q <= stage2;
      end
    end
  end

endmodule
