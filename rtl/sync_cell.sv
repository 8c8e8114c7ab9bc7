// Three-stage synchronizer

module sync_cell (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Clear asynchronously so that a reset synchronizer asserts without a clock.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign q = stage3;

endmodule
