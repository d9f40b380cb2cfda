// Clock gate at the root of one clock region, with its enable flop.
module rc_region_gate (
  input  clk,
  input  rst,
  input  scan_en,
  input  open,
  output enabled,
  output gated_clk
);

  // The enable flop stays on the root clock with the leaves, so that only
  // its output wire runs to the gate, which sits earlier in the tree.
  reg enable_q;

  always @(posedge clk) begin
    enable_q <= open | rst;
  end

  rc_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable_q),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign enabled = enable_q;

endmodule
