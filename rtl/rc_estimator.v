// Weighted row sum of the level statistics, with a one-row hold register.
module rc_estimator (
  input         clk,
  input         rst,
  input         scan_en,
  input  [63:0] weights,        // Q4.4, w_k in bits 8k+7:8k
  input         count_valid,
  input  [1:0]  nz_count,
  input  [1:0]  gt1_count,
  input  [1:0]  gt2_count,
  input  [5:0]  rem_count,      // one cycle after the other counts
  input  [4:0]  sig_count,
  input         csbf_count,
  input  [4:0]  last_count,
  input         blk_count,
  input         count_row_last,
  output        row_end,
  output        sum_valid,
  output [31:0] sum,
  input         sum_taken       // toggles when the controller has taken a row
);

  // WEIGHTS
  wire [7:0] w_nz = weights[7:0];
  wire [7:0] w_gt1 = weights[15:8];
  wire [7:0] w_gt2 = weights[23:16];
  wire [7:0] w_rem = weights[31:24];
  wire [7:0] w_sig = weights[39:32];
  wire [7:0] w_csbf = weights[47:40];
  wire [7:0] w_last = weights[55:48];
  wire [7:0] w_blk = weights[63:56];

  // CARRY-SAVE ADDER
  function [15:0] csa_sum;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [15:0] csa_carry;
    input [15:0] a;
    input [15:0] b;
    input [15:0] c;
    begin
      csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // FLAG AND POSITION ROWS
  // These counts arrive one cycle ahead of the remainder length, so their
  // weighted rows are reduced while the length is still being worked out.
  // The flag counts are 0, 1 or 2, csbf and blk never fall on the same pair,
  // and a sig count of 16 comes with zero low bits, so each of those products
  // is a single row picked by exclusive bits.
  wire [15:0] nz_row = nz_count[1] ? {7'd0, w_nz, 1'd0} : nz_count[0] ? {8'd0, w_nz} : 16'd0;
  wire [15:0] gt1_row = gt1_count[1] ? {7'd0, w_gt1, 1'd0} : gt1_count[0] ? {8'd0, w_gt1} : 16'd0;
  wire [15:0] gt2_row = gt2_count[1] ? {7'd0, w_gt2, 1'd0} : gt2_count[0] ? {8'd0, w_gt2} : 16'd0;
  wire [15:0] end_row = blk_count ? {8'd0, w_blk} : csbf_count ? {8'd0, w_csbf} : 16'd0;
  wire [15:0] sig_row0 = {8'd0, w_sig & {8{sig_count[0]}}};
  wire [15:0] sig_row1 = {7'd0, w_sig & {8{sig_count[1]}}, 1'd0};
  wire [15:0] sig_row2 = {6'd0, w_sig & {8{sig_count[2]}}, 2'd0};
  wire [15:0] sig_row3 = sig_count[4] ? {4'd0, w_sig, 4'd0} : {5'd0, w_sig & {8{sig_count[3]}}, 3'd0};
  wire [15:0] last_row0 = {8'd0, w_last & {8{last_count[0]}}};
  wire [15:0] last_row1 = {7'd0, w_last & {8{last_count[1]}}, 1'd0};
  wire [15:0] last_row2 = {6'd0, w_last & {8{last_count[2]}}, 2'd0};
  wire [15:0] last_row3 = {5'd0, w_last & {8{last_count[3]}}, 3'd0};
  wire [15:0] last_row4 = {4'd0, w_last & {8{last_count[4]}}, 4'd0};

  wire [15:0] flag1a_sum = csa_sum(nz_row, gt1_row, gt2_row);
  wire [15:0] flag1a_carry = csa_carry(nz_row, gt1_row, gt2_row);
  wire [15:0] flag1b_sum = csa_sum(end_row, sig_row0, sig_row1);
  wire [15:0] flag1b_carry = csa_carry(end_row, sig_row0, sig_row1);
  wire [15:0] flag1c_sum = csa_sum(sig_row2, sig_row3, last_row0);
  wire [15:0] flag1c_carry = csa_carry(sig_row2, sig_row3, last_row0);
  wire [15:0] flag1d_sum = csa_sum(last_row1, last_row2, last_row3);
  wire [15:0] flag1d_carry = csa_carry(last_row1, last_row2, last_row3);

  wire [15:0] flag2a_sum = csa_sum(flag1a_sum, flag1a_carry, flag1b_sum);
  wire [15:0] flag2a_carry = csa_carry(flag1a_sum, flag1a_carry, flag1b_sum);
  wire [15:0] flag2b_sum = csa_sum(flag1b_carry, flag1c_sum, flag1c_carry);
  wire [15:0] flag2b_carry = csa_carry(flag1b_carry, flag1c_sum, flag1c_carry);
  wire [15:0] flag2c_sum = csa_sum(flag1d_sum, flag1d_carry, last_row4);
  wire [15:0] flag2c_carry = csa_carry(flag1d_sum, flag1d_carry, last_row4);

  wire [15:0] flag3a_sum = csa_sum(flag2a_sum, flag2a_carry, flag2b_sum);
  wire [15:0] flag3a_carry = csa_carry(flag2a_sum, flag2a_carry, flag2b_sum);
  wire [15:0] flag3b_sum = csa_sum(flag2b_carry, flag2c_sum, flag2c_carry);
  wire [15:0] flag3b_carry = csa_carry(flag2b_carry, flag2c_sum, flag2c_carry);

  wire [15:0] flag4_sum = csa_sum(flag3a_sum, flag3a_carry, flag3b_sum);
  wire [15:0] flag4_carry = csa_carry(flag3a_sum, flag3a_carry, flag3b_sum);

  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] flag5_sum = csa_sum(flag4_sum, flag4_carry, flag3b_carry);
  wire [15:0] flag5_carry = csa_carry(flag4_sum, flag4_carry, flag3b_carry);
  /* verilator lint_on UNUSEDSIGNAL */

  // FLAG STAGE
  wire flag_load = count_valid | rst;
  wire flag_clk;

  rc_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (flag_load),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  reg        flag_valid;
  reg [13:0] flag_sum_reg;      // the flag rows add up to less than 2^14
  reg [13:1] flag_carry_reg;
  reg        flag_row_last;

  always @(posedge clk) begin
    if (rst)
      flag_valid <= 1'b0;
    else
      flag_valid <= count_valid;
  end

  always @(posedge flag_clk) begin
    flag_sum_reg <= flag5_sum[13:0];
    flag_carry_reg <= flag5_carry[13:1];
    flag_row_last <= count_row_last;
  end

  // REMAINDER ROWS
  wire [15:0] flag_sum_row = {2'd0, flag_sum_reg};
  wire [15:0] flag_carry_row = {2'd0, flag_carry_reg, 1'd0};
  wire [15:0] rem_row0 = {8'd0, w_rem & {8{rem_count[0]}}};
  wire [15:0] rem_row1 = {7'd0, w_rem & {8{rem_count[1]}}, 1'd0};
  wire [15:0] rem_row2 = {6'd0, w_rem & {8{rem_count[2]}}, 2'd0};
  wire [15:0] rem_row3 = {5'd0, w_rem & {8{rem_count[3]}}, 3'd0};
  wire [15:0] rem_row4 = {4'd0, w_rem & {8{rem_count[4]}}, 4'd0};
  wire [15:0] rem_row5 = {3'd0, w_rem & {8{rem_count[5]}}, 5'd0};

  wire [15:0] pair1a_sum = csa_sum(rem_row0, rem_row1, rem_row2);
  wire [15:0] pair1a_carry = csa_carry(rem_row0, rem_row1, rem_row2);
  wire [15:0] pair1b_sum = csa_sum(rem_row3, rem_row4, rem_row5);
  wire [15:0] pair1b_carry = csa_carry(rem_row3, rem_row4, rem_row5);

  wire [15:0] pair2a_sum = csa_sum(pair1a_sum, pair1a_carry, pair1b_sum);
  wire [15:0] pair2a_carry = csa_carry(pair1a_sum, pair1a_carry, pair1b_sum);
  wire [15:0] pair2b_sum = csa_sum(pair1b_carry, flag_sum_row, flag_carry_row);
  wire [15:0] pair2b_carry = csa_carry(pair1b_carry, flag_sum_row, flag_carry_row);

  wire [15:0] pair3_sum = csa_sum(pair2a_sum, pair2a_carry, pair2b_sum);
  wire [15:0] pair3_carry = csa_carry(pair2a_sum, pair2a_carry, pair2b_sum);

  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] pair4_sum = csa_sum(pair3_sum, pair3_carry, pair2b_carry);
  wire [15:0] pair4_carry = csa_carry(pair3_sum, pair3_carry, pair2b_carry);
  /* verilator lint_on UNUSEDSIGNAL */

  // WEIGHT STAGE
  wire weight_load = flag_valid | rst;
  wire weight_clk;

  rc_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_load),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  reg        weight_valid;
  reg [14:0] weight_sum_reg;    // a pair weighs less than 2^15
  reg [14:1] weight_carry_reg;
  reg        row_last_reg;

  always @(posedge clk) begin
    if (rst)
      weight_valid <= 1'b0;
    else
      weight_valid <= flag_valid;
  end

  always @(posedge weight_clk) begin
    weight_sum_reg <= pair4_sum[14:0];
    weight_carry_reg <= pair4_carry[14:1];
    row_last_reg <= flag_row_last;
  end

  // ROW ACCUMULATOR
  // The pair weight only reaches the low half, which carries at most one
  // into the upper half. The upper half is incremented in parallel and picked
  // by that carry. The row's final pair goes straight into the hold register,
  // and the accumulator restarts at zero for the next row in the same cycle.
  reg  [31:0] accumulator;

  wire [16:0] low_total = {1'd0, accumulator[15:0]} + {2'd0, weight_sum_reg} + {2'd0, weight_carry_reg, 1'd0};
  wire [15:0] high_next = accumulator[31:16] + 16'd1;
  wire [31:0] row_total = {low_total[16] ? high_next : accumulator[31:16], low_total[15:0]};

  assign row_end = weight_valid & row_last_reg;
  wire accumulate_load = weight_valid | rst;
  wire hold_load = row_end | rst;
  wire accumulate_clk;
  wire hold_clk;

  rc_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_load),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  rc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always @(posedge accumulate_clk) begin
    if (rst | row_last_reg)
      accumulator <= 32'd0;
    else
      accumulator <= row_total;
  end

  // HOLD REGISTER
  reg [31:0] hold_reg;
  reg        row_toggle;

  always @(posedge hold_clk) begin
    if (rst)
      hold_reg <= 32'd0;
    else
      hold_reg <= row_total;
  end

  // The controller sits in another clock region, so it never clears a bit
  // here. The hold register is full while this toggle differs from the
  // controller's. The drain rule keeps a row end away from a full register.
  always @(posedge clk) begin
    if (rst)
      row_toggle <= 1'b0;
    else
      row_toggle <= row_toggle ^ row_end;
  end

  assign sum_valid = row_toggle ^ sum_taken;
  assign sum = hold_reg;

endmodule
