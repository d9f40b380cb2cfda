// Two-flop synchronizer for level signals from another clock domain.
module rc_sync #(
  parameter integer WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // No reset: a reset here would gate the first stage's input
  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
