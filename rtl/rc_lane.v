// Candidate lane that estimates the coded bits of a row at one QP offset.
module rc_lane #(
  parameter integer OFFSET = 0
) (
  input         clk,
  input         rst,
  input         scan_en,
  input  [5:0]  base_qp,
  input  [8:0]  deadzone,
  input  [63:0] weights,
  input         pair_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [70:0] pair,           // spine format from rc_broadcast, bits 70:52 are 0
  /* verilator lint_on UNUSEDSIGNAL */
  output        qp_change,      // the lane QP reloads at the next edge
  output        row_end,
  output        sum_valid,
  output [31:0] sum,
  output [5:0]  lane_qp,
  input         sum_taken
);

  // LANE QP
  localparam [7:0] OFFSET_CODE = OFFSET[7:0];

  wire [5:0] base_clipped = (base_qp > 6'd51) ? 6'd51 : base_qp;
  wire [7:0] qp_sum = {2'd0, base_clipped} + OFFSET_CODE;
  wire [5:0] qp_next = qp_sum[7] ? 6'd0 : (qp_sum > 8'd51) ? 6'd51 : qp_sum[5:0];

  reg  [3:0]  qp_step;          // qp / 6
  reg  [14:0] qp_scale;         // scale[qp % 6]
  integer step;

  always @(*) begin
    qp_step = 4'd0;
    for (step = 1; step <= 8; step = step + 1)
      if ({26'd0, qp_next} >= 6 * step)
        qp_step = step[3:0];
  end

  always @(*) begin
    case (qp_next - 6'd6 * {2'd0, qp_step})
      6'd0:    qp_scale = 15'd26214;
      6'd1:    qp_scale = 15'd23302;
      6'd2:    qp_scale = 15'd20560;
      6'd3:    qp_scale = 15'd18396;
      6'd4:    qp_scale = 15'd16384;
      default: qp_scale = 15'd14564;
    endcase
  end

  // The QP registers reload only when the clipped QP moves, which happens at
  // a frame start while the lane is empty.
  reg  [5:0]  qp_reg;
  reg  [3:0]  step_reg;
  reg  [14:0] scale_reg;

  assign qp_change = (qp_next != qp_reg);

  wire qp_load = rst | qp_change;
  wire qp_clk;

  rc_clock_gate u_qp_gate (
    .clk       (clk),
    .enable    (qp_load),
    .scan_en   (scan_en),
    .gated_clk (qp_clk)
  );

  always @(posedge qp_clk) begin
    qp_reg <= qp_next;
    step_reg <= qp_step;
    scale_reg <= qp_scale;
  end

  assign lane_qp = qp_reg;

  // INPUT REGISTER
  // This register isolates the multipliers from the spine, so every lane must
  // keep its own copy. Its gate also opens when the lane QP reloads, which
  // only happens while the lane is empty. That makes the enable, and with it
  // the register, differ from lane to lane, so a flat synthesis run cannot
  // merge the copies. The tag half carries qbits - 16 of this lane's QP.
  wire [1:0] in_size = pair[46:45];
  wire [3:0] in_shift = 4'd3 + step_reg - {2'd0, in_size};
  wire input_load = pair_valid | qp_load;
  wire coef_clk;
  wire tag_clk;

  rc_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (input_load),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  rc_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (input_load),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  reg        input_valid;
  reg [15:0] magnitude0_reg;
  reg [15:0] magnitude1_reg;
  reg [4:0]  cost0_reg;         // last position cost of coef0
  reg [4:0]  cost1_reg;
  reg [2:0]  pair_index_reg;    // idx0[3:1]
  reg [3:0]  shift_reg;
  reg [4:0]  flags_reg;         // row_last, block_last, block_first, group_last, group_first
  reg [26:0] rounding_reg;      // deadzone << (qbits - 9)

  always @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= pair_valid;
  end

  always @(posedge coef_clk) begin
    magnitude0_reg <= pair[15:0];
    magnitude1_reg <= pair[31:16];
  end

  always @(posedge tag_clk) begin
    cost0_reg <= pair[36:32];
    cost1_reg <= pair[41:37];
    pair_index_reg <= pair[44:42];
    shift_reg <= in_shift;
    flags_reg <= pair[51:47];
    rounding_reg <= {11'd0, deadzone, 7'd0} << in_shift;
  end

  // QUANTIZERS
  // The deadzone comes from the configuration registers across the die, so
  // its shift is registered here and only the local copy reaches the adders.
  wire [26:0] rounding = rounding_reg;
  wire [13:0] level0;
  wire [13:0] level1;
  reg         product_valid;
  reg         level_valid;
  reg  [3:0]  product_shift;

  rc_quant u_quant0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .magnitude_valid (input_valid),
    .magnitude       (magnitude0_reg),
    .scale           (scale_reg),
    .rounding        (rounding),
    .product_valid   (product_valid),
    .shift           (product_shift),
    .level           (level0)
  );

  rc_quant u_quant1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .magnitude_valid (input_valid),
    .magnitude       (magnitude1_reg),
    .scale           (scale_reg),
    .rounding        (rounding),
    .product_valid   (product_valid),
    .shift           (product_shift),
    .level           (level1)
  );

  // TAGS ALONG THE QUANTIZER
  wire product_load = input_valid | rst;
  wire level_load = product_valid | rst;
  wire product_tag_clk;
  wire level_tag_clk;

  rc_clock_gate u_product_tag_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_tag_clk)
  );

  rc_clock_gate u_level_tag_gate (
    .clk       (clk),
    .enable    (level_load),
    .scan_en   (scan_en),
    .gated_clk (level_tag_clk)
  );

  reg [4:0] product_cost0;
  reg [4:0] product_cost1;
  reg [2:0] product_index;
  reg [4:0] product_flags;
  reg [4:0] level_cost0;
  reg [4:0] level_cost1;
  reg [2:0] level_index;
  reg [4:0] level_flags;

  always @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
      level_valid <= product_valid;
    end
  end

  always @(posedge product_tag_clk) begin
    product_shift <= shift_reg;
    product_cost0 <= cost0_reg;
    product_cost1 <= cost1_reg;
    product_index <= pair_index_reg;
    product_flags <= flags_reg;
  end

  always @(posedge level_tag_clk) begin
    level_cost0 <= product_cost0;
    level_cost1 <= product_cost1;
    level_index <= product_index;
    level_flags <= product_flags;
  end

  // LEVEL STATISTICS
  wire       count_valid;
  wire [1:0] nz_count;
  wire [1:0] gt1_count;
  wire [1:0] gt2_count;
  wire [5:0] rem_count;
  wire [4:0] sig_count;
  wire       csbf_count;
  wire [4:0] last_count;
  wire       blk_count;
  wire       count_row_last;

  rc_level_stats u_stats (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .level_valid    (level_valid),
    .level0         (level0),
    .level1         (level1),
    .last_cost0     (level_cost0),
    .last_cost1     (level_cost1),
    .scan_pair      (level_index),
    .group_first    (level_flags[0]),
    .group_last     (level_flags[1]),
    .block_first    (level_flags[2]),
    .block_last     (level_flags[3]),
    .row_last       (level_flags[4]),
    .count_valid    (count_valid),
    .nz_count       (nz_count),
    .gt1_count      (gt1_count),
    .gt2_count      (gt2_count),
    .rem_count      (rem_count),
    .sig_count      (sig_count),
    .csbf_count     (csbf_count),
    .last_count     (last_count),
    .blk_count      (blk_count),
    .count_row_last (count_row_last)
  );

  // ROW ESTIMATE
  rc_estimator u_estimator (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .weights        (weights),
    .count_valid    (count_valid),
    .nz_count       (nz_count),
    .gt1_count      (gt1_count),
    .gt2_count      (gt2_count),
    .rem_count      (rem_count),
    .sig_count      (sig_count),
    .csbf_count     (csbf_count),
    .last_count     (last_count),
    .blk_count      (blk_count),
    .count_row_last (count_row_last),
    .row_end        (row_end),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .sum_taken      (sum_taken)
  );

endmodule
