// Controller whose history ratio input can be forced to zero on a miss.
module controller_probe #(
  parameter LANES = 4,
  parameter MASK = 0
) (
  input                 clk,
  input                 region_clk,
  input                 region_enabled,
  output                region_open,
  input                 rst,
  input                 scan_en,
  input  [LANES*32-1:0] lane_sum,
  input                 lane_sum_valid,
  input  [LANES*6-1:0]  lane_qp,
  output                lane_sum_taken,
  input  [5:0]          base_qp,
  input  [22:0]         row_target,
  input  [22:0]         last_row_target,
  input  [8:0]          frame_rows,
  input                 epoch,
  input                 parity,
  input                 frame_start,
  input                 hist_clear,
  input  [27:0]         buffer_size,
  input  [27:0]         target_level,
  input  [3:0]          gain_shift,
  output                m_dec_valid,
  input                 m_dec_ready,
  output [39:0]         m_dec_data,
  input                 s_bits_valid,
  output                s_bits_ready,
  input  [31:0]         s_bits_data,
  output                room,
  output                frame_done,
  output [31:0]         fullness,
  output [7:0]          dropped_counts,
  output                hist_rd_en,
  output                hist_rd_bank,
  output [7:0]          hist_rd_row,
  input                 hist_rd_valid_word,
  input  [15:0]         hist_rd_ratio,
  output                hist_wr_en,
  output                hist_wr_bank,
  output [7:0]          hist_wr_row,
  output [15:0]         hist_wr_ratio,
  output                hist_clear_all,
  output                hist_clear_bank_en,
  output                hist_clear_bank,
  output                div_start,
  output [21:0]         div_count,
  output [31:0]         div_estimate,
  input                 div_done,
  input  [15:0]         div_ratio
);

  wire [15:0] ratio_seen;

  // MASK 1 zeroes the ratio on a miss. MASK 2 zeroes it on a hit, which the
  // controller must notice.
  generate
    if (MASK == 1) begin : g_miss
      assign ratio_seen = hist_rd_valid_word ? hist_rd_ratio : 16'h0000;
    end else if (MASK == 2) begin : g_hit
      assign ratio_seen = hist_rd_valid_word ? 16'h0000 : hist_rd_ratio;
    end else begin : g_pass
      assign ratio_seen = hist_rd_ratio;
    end
  endgenerate

  rc_controller #(
    .LANES (LANES)
  ) u_controller (
    .clk                (clk),
    .region_clk         (region_clk),
    .region_enabled     (region_enabled),
    .region_open        (region_open),
    .rst                (rst),
    .scan_en            (scan_en),
    .lane_sum           (lane_sum),
    .lane_sum_valid     (lane_sum_valid),
    .lane_qp            (lane_qp),
    .lane_sum_taken     (lane_sum_taken),
    .base_qp            (base_qp),
    .row_target         (row_target),
    .last_row_target    (last_row_target),
    .frame_rows         (frame_rows),
    .epoch              (epoch),
    .parity             (parity),
    .frame_start        (frame_start),
    .hist_clear         (hist_clear),
    .buffer_size        (buffer_size),
    .target_level       (target_level),
    .gain_shift         (gain_shift),
    .m_dec_valid        (m_dec_valid),
    .m_dec_ready        (m_dec_ready),
    .m_dec_data         (m_dec_data),
    .s_bits_valid       (s_bits_valid),
    .s_bits_ready       (s_bits_ready),
    .s_bits_data        (s_bits_data),
    .room               (room),
    .frame_done         (frame_done),
    .fullness           (fullness),
    .dropped_counts     (dropped_counts),
    .hist_rd_en         (hist_rd_en),
    .hist_rd_bank       (hist_rd_bank),
    .hist_rd_row        (hist_rd_row),
    .hist_rd_valid_word (hist_rd_valid_word),
    .hist_rd_ratio      (ratio_seen),
    .hist_wr_en         (hist_wr_en),
    .hist_wr_bank       (hist_wr_bank),
    .hist_wr_row        (hist_wr_row),
    .hist_wr_ratio      (hist_wr_ratio),
    .hist_clear_all     (hist_clear_all),
    .hist_clear_bank_en (hist_clear_bank_en),
    .hist_clear_bank    (hist_clear_bank),
    .div_start          (div_start),
    .div_count          (div_count),
    .div_estimate       (div_estimate),
    .div_done           (div_done),
    .div_ratio          (div_ratio)
  );

endmodule
