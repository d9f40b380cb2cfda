// Spine register that carries the coefficient pair from the reader to every lane.
/* verilator lint_off UNUSEDPARAM */
module rc_broadcast #(
  parameter integer LANES = 6   // kept for the interface, each lane registers its own copy
) (
  input         clk,
  input         rst,
  input         scan_en,
  input         pair_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [70:0] pair,           // bits 70:63 are spare
  /* verilator lint_on UNUSEDSIGNAL */
  output        spine_valid,
  output [70:0] spine_pair      // lane input format, see below
);

  // Work that is the same in every lane is done once here, ahead of the spine
  // register. The spine pair carries magnitudes and last position costs in
  // place of signed coefficients and positions:
  //   [15:0] abs(coef0), [31:16] abs(coef1), [36:32] cost of pos0,
  //   [41:37] cost of pos1, [44:42] idx0[3:1], [46:45] size,
  //   [51:47] group_first, group_last, block_first, block_last, row_last.
  // Bits 70:52 are 0. abs(-32768) is 32768, which still fits 16 bits.

  // LAST POSITION COST
  function [3:0] coordinate_cost;
    input [4:0] coordinate;
    begin
      if (coordinate < 5'd4)
        coordinate_cost = coordinate[3:0] + 4'd1;
      else if (coordinate < 5'd6)
        coordinate_cost = 4'd6;
      else if (coordinate < 5'd8)
        coordinate_cost = 4'd7;
      else if (coordinate < 5'd12)
        coordinate_cost = 4'd9;
      else if (coordinate < 5'd16)
        coordinate_cost = 4'd10;
      else if (coordinate < 5'd24)
        coordinate_cost = 4'd12;
      else
        coordinate_cost = 4'd13;
    end
  endfunction

  function [4:0] position_cost;
    input [9:0] position;        // {y, x}
    begin
      position_cost = {1'b0, coordinate_cost(position[4:0])} + {1'b0, coordinate_cost(position[9:5])};
    end
  endfunction

  // MAGNITUDES AND COSTS
  wire [15:0] coef0 = pair[15:0];
  wire [15:0] coef1 = pair[31:16];
  wire [15:0] magnitude0 = coef0[15] ? 16'd0 - coef0 : coef0;
  wire [15:0] magnitude1 = coef1[15] ? 16'd0 - coef1 : coef1;
  wire [4:0]  cost0 = position_cost(pair[41:32]);
  wire [4:0]  cost1 = position_cost(pair[51:42]);

  // VALID
  reg valid_reg;

  always @(posedge clk) begin
    if (rst)
      valid_reg <= 1'b0;
    else
      valid_reg <= pair_valid;
  end

  // PAYLOAD
  wire load = pair_valid | rst;
  wire coef_clk;
  wire tag_clk;

  rc_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  rc_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  reg [31:0] coef_reg;   // magnitudes
  reg [19:0] tag_reg;    // flags, size, idx0[3:1], costs

  always @(posedge coef_clk) begin
    coef_reg <= {magnitude1, magnitude0};
  end

  always @(posedge tag_clk) begin
    tag_reg <= {pair[62:56], pair[55:53], cost1, cost0};
  end

  assign spine_valid = valid_reg;
  assign spine_pair = {19'd0, tag_reg, coef_reg};

endmodule
/* verilator lint_on UNUSEDPARAM */
