// Reset synchronizer

module thp_reset_sync (
  input  logic clk,
  input  logic pin_n,
  output logic ready_n,
  output logic reset_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Pass both edges of the reset through the chain
  // These flops have no reset and stay out of the scan chains, so that a shift never moves a reset.
  always_ff @(posedge clk) begin
    stage1 <= pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign ready_n = stage2;
  assign reset_n = stage3;

endmodule
