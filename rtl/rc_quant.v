// HEVC quantizer for one coefficient magnitude, in two stages.
module rc_quant (
  input         clk,
  input         rst,
  input         scan_en,
  input         magnitude_valid,
  input  [15:0] magnitude,      // abs(coef), 0..32768
  input  [14:0] scale,
  input  [26:0] rounding,       // deadzone << (qbits - 9)
  input         product_valid,
  input  [3:0]  shift,          // qbits - 16, aligned with the product stage
  output [13:0] level
);

  // CARRY-SAVE ADDER
  function [29:0] csa_sum;
    input [29:0] a;
    input [29:0] b;
    input [29:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [29:0] csa_carry;
    input [29:0] a;
    input [29:0] b;
    input [29:0] c;
    begin
      csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // PARTIAL PRODUCTS
  // The product and the rounding term stay below 2^30, so every row is taken
  // modulo 2^30. Yosys maps a plain multiply to an array that misses the
  // clock, so the tree is written out and only the final add is left to it.
  wire [29:0] row0  = {14'd0, magnitude & {16{scale[0]}}};
  wire [29:0] row1  = {13'd0, magnitude & {16{scale[1]}}, 1'd0};
  wire [29:0] row2  = {12'd0, magnitude & {16{scale[2]}}, 2'd0};
  wire [29:0] row3  = {11'd0, magnitude & {16{scale[3]}}, 3'd0};
  wire [29:0] row4  = {10'd0, magnitude & {16{scale[4]}}, 4'd0};
  wire [29:0] row5  = {9'd0, magnitude & {16{scale[5]}}, 5'd0};
  wire [29:0] row6  = {8'd0, magnitude & {16{scale[6]}}, 6'd0};
  wire [29:0] row7  = {7'd0, magnitude & {16{scale[7]}}, 7'd0};
  wire [29:0] row8  = {6'd0, magnitude & {16{scale[8]}}, 8'd0};
  wire [29:0] row9  = {5'd0, magnitude & {16{scale[9]}}, 9'd0};
  wire [29:0] row10 = {4'd0, magnitude & {16{scale[10]}}, 10'd0};
  wire [29:0] row11 = {3'd0, magnitude & {16{scale[11]}}, 11'd0};
  wire [29:0] row12 = {2'd0, magnitude & {16{scale[12]}}, 12'd0};
  wire [29:0] row13 = {1'd0, magnitude & {16{scale[13]}}, 13'd0};
  wire [29:0] row14 = {magnitude & {16{scale[14]}}, 14'd0};
  wire [29:0] row15 = {3'd0, rounding};

  // REDUCTION TREE
  // Sixteen rows reduce to two through three levels of 4:2 compressors, each
  // built from two carry-save adders. The fourth input of a compressor only
  // meets the last XOR, so the late rounding row enters there.
  wire [29:0] sum1a = csa_sum(row0, row1, row2);
  wire [29:0] carry1a = csa_carry(row0, row1, row2);
  wire [29:0] sum1b = csa_sum(row4, row5, row6);
  wire [29:0] carry1b = csa_carry(row4, row5, row6);
  wire [29:0] sum1c = csa_sum(row8, row9, row10);
  wire [29:0] carry1c = csa_carry(row8, row9, row10);
  wire [29:0] sum1d = csa_sum(row12, row13, row14);
  wire [29:0] carry1d = csa_carry(row12, row13, row14);

  wire [29:0] sum2a = csa_sum(sum1a, carry1a, row3);
  wire [29:0] carry2a = csa_carry(sum1a, carry1a, row3);
  wire [29:0] sum2b = csa_sum(sum1b, carry1b, row7);
  wire [29:0] carry2b = csa_carry(sum1b, carry1b, row7);
  wire [29:0] sum2c = csa_sum(sum1c, carry1c, row11);
  wire [29:0] carry2c = csa_carry(sum1c, carry1c, row11);
  wire [29:0] sum2d = csa_sum(sum1d, carry1d, row15);
  wire [29:0] carry2d = csa_carry(sum1d, carry1d, row15);

  wire [29:0] sum3a = csa_sum(sum2a, carry2a, sum2b);
  wire [29:0] carry3a = csa_carry(sum2a, carry2a, sum2b);
  wire [29:0] sum3b = csa_sum(sum2c, carry2c, sum2d);
  wire [29:0] carry3b = csa_carry(sum2c, carry2c, sum2d);

  wire [29:0] sum4a = csa_sum(sum3a, carry3a, carry2b);
  wire [29:0] carry4a = csa_carry(sum3a, carry3a, carry2b);
  wire [29:0] sum4b = csa_sum(sum3b, carry3b, carry2d);
  wire [29:0] carry4b = csa_carry(sum3b, carry3b, carry2d);

  wire [29:0] sum5 = csa_sum(sum4a, carry4a, sum4b);
  wire [29:0] carry5 = csa_carry(sum4a, carry4a, sum4b);

  wire [29:0] sum6 = csa_sum(sum5, carry5, carry4b);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] carry6 = csa_carry(sum5, carry5, carry4b);
  /* verilator lint_on UNUSEDSIGNAL */

  // PRODUCT STAGE
  wire product_load = magnitude_valid | rst;
  wire product_clk;

  rc_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  reg [29:0] sum_reg;
  reg [29:1] carry_reg;         // bit 0 of the carry row is always 0

  always @(posedge product_clk) begin
    sum_reg <= sum6;
    carry_reg <= carry6[29:1];
  end

  // LEVEL STAGE
  // qbits is at least 16, so bits 15:0 of the sum only matter as carries.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] total = sum_reg + {carry_reg, 1'b0};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [13:0] level_next = total[29:16] >> shift;

  wire level_load = product_valid | rst;
  wire level_clk;

  rc_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (level_load),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  reg [13:0] level_reg;

  always @(posedge level_clk) begin
    level_reg <= level_next;
  end

  assign level = level_reg;

endmodule
