// Top level of the maracaibo-rc rate controller.
module maracaibo_rc (
  input         clk,
  input         rst_n,
  input         s_coef_tvalid,
  output        s_coef_tready,
  input  [31:0] s_coef_tdata,
  input  [7:0]  s_coef_tuser,
  input         s_coef_tlast,
  input         s_cmd_valid,
  output        s_cmd_ready,
  input  [47:0] s_cmd_data,
  input         s_bits_valid,
  output        s_bits_ready,
  input  [31:0] s_bits_data,
  output        m_dec_valid,
  input         m_dec_ready,
  output [39:0] m_dec_data,
  input         ring_clk,
  input         ring_rst_n,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]  scan_in,   // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]  scan_out
);

  localparam integer LANES = 4;

  assign scan_out = 4'd0;

  // RESETS
  wire rst;
  wire ring_rst;

  rc_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rc_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // CLOCK REGIONS
  // Each region's clock is gated at its root. A region opens two edges after
  // its open condition rises, so every event that leaves a region is
  // qualified with its enabled output.
  wire ingest_open;
  wire ingest_enabled;
  wire ingest_clk;
  wire lanes_open;
  wire lanes_clk;
  wire control_open;
  wire control_enabled;
  wire control_clk;

  rc_region_gate u_ingest_region (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .open      (ingest_open),
    .enabled   (ingest_enabled),
    .gated_clk (ingest_clk)
  );

  rc_region_gate u_lanes_region (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .open      (lanes_open),
    /* verilator lint_off PINCONNECTEMPTY */
    .enabled   (),            // the lanes drive no event into another region
    /* verilator lint_on PINCONNECTEMPTY */
    .gated_clk (lanes_clk)
  );

  rc_region_gate u_control_region (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .open      (control_open),
    .enabled   (control_enabled),
    .gated_clk (control_clk)
  );

  // CONFIGURATION
  wire         frame_start;
  wire         cdc_open;
  wire [132:0] shadow_config;
  wire [63:0]  ring_status;
  wire [63:0]  core_status;
  wire         config_valid;
  wire [132:0] config_active;

  wire [63:0] weights = config_active[63:0];
  wire [8:0]  deadzone = config_active[72:64];
  wire [27:0] buffer_size = config_active[100:73];
  wire [27:0] target_level = config_active[128:101];
  wire [3:0]  gain_shift = config_active[132:129];

  rc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .shadow_config  (shadow_config),
    .status         (ring_status)
  );

  rc_config_cdc u_config_cdc (
    .clk             (clk),
    .region_clk      (control_clk),
    .region_enabled  (control_enabled),
    .region_open     (cdc_open),
    .rst             (rst),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .scan_en         (scan_en),
    .shadow_config   (shadow_config),
    .ring_status     (ring_status),
    .core_status     (core_status),
    .config_valid    (config_valid),
    .frame_start     (frame_start),
    .config_active   (config_active)
  );

  // FRAME COMMANDS
  wire        frame_begin;
  wire        frame_request;
  wire        frame_cmd_open;
  wire        cmd_pending;
  wire [6:0]  width_m1_pending;
  wire [9:0]  height8_m1_pending;
  wire [5:0]  base_qp;
  wire [22:0] row_target;
  wire [8:0]  frame_rows;
  wire [22:0] last_row_target;
  wire        epoch;
  wire        parity;
  wire        hist_clear;
  wire [15:0] frame_count;

  rc_frame_cmd u_frame_cmd (
    .clk                (clk),
    .region_clk         (control_clk),
    .region_enabled     (control_enabled),
    .region_open        (frame_cmd_open),
    .rst                (rst),
    .scan_en            (scan_en),
    .s_cmd_valid        (s_cmd_valid),
    .s_cmd_ready        (s_cmd_ready),
    .s_cmd_data         (s_cmd_data),
    .config_valid       (config_valid),
    .frame_begin        (frame_begin),
    .frame_request      (frame_request),
    .frame_start        (frame_start),
    .cmd_pending        (cmd_pending),
    .width_m1_pending   (width_m1_pending),
    .height8_m1_pending (height8_m1_pending),
    .base_qp            (base_qp),
    .row_target         (row_target),
    .rows               (frame_rows),
    .last_row_target    (last_row_target),
    .epoch              (epoch),
    .parity             (parity),
    .hist_clear         (hist_clear),
    .frame_count        (frame_count)
  );

  // INGEST AND CTU BUFFERS
  wire        frame_done;
  wire        room;
  wire        wr_en;
  wire        wr_buffer;
  wire        wr_bank;
  wire [7:0]  wr_addr;
  wire [63:0] wr_data;
  wire        wr_next;
  wire        wr_next_buffer;
  wire [11:0] queue_entry;
  wire [6:0]  write_pointer;
  wire [7:0]  pushed_work;
  wire [1:0]  pushed_ctus;
  wire        row_last_ctu;
  wire [6:0]  read_pointer;
  wire [7:0]  popped_work;
  wire [10:0] reader_work;
  wire [1:0]  buffer_releases;
  wire [7:0]  discarded_beats;

  rc_ingest u_ingest (
    .clk                (clk),
    .region_clk         (ingest_clk),
    .region_enabled     (ingest_enabled),
    .region_open        (ingest_open),
    .rst                (rst),
    .scan_en            (scan_en),
    .s_coef_tvalid      (s_coef_tvalid),
    .s_coef_tready      (s_coef_tready),
    .s_coef_tdata       (s_coef_tdata),
    .s_coef_tuser       (s_coef_tuser),
    .s_coef_tlast       (s_coef_tlast),
    .cmd_pending        (cmd_pending),
    .width_m1_pending   (width_m1_pending),
    .height8_m1_pending (height8_m1_pending),
    .frame_done         (frame_done),
    .frame_begin        (frame_begin),
    .frame_request      (frame_request),
    .room               (room),
    .wr_en              (wr_en),
    .wr_buffer          (wr_buffer),
    .wr_bank            (wr_bank),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_next            (wr_next),
    .wr_next_buffer     (wr_next_buffer),
    .queue_entry        (queue_entry),
    .write_pointer      (write_pointer),
    .pushed_work        (pushed_work),
    .pushed_ctus        (pushed_ctus),
    .row_last_ctu       (row_last_ctu),
    .read_pointer       (read_pointer),
    .popped_work        (popped_work),
    .reader_work        (reader_work),
    .buffer_releases    (buffer_releases),
    .discarded_beats    (discarded_beats)
  );

  wire         rd_en_a;
  wire         rd_en_b;
  wire [7:0]   rd_addr;
  wire [127:0] rd_data_a;
  wire [127:0] rd_data_b;

  rc_ctu_buffer u_buffer_a (
    .clk      (clk),
    .read_clk (lanes_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (wr_en & ~wr_buffer),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (rd_en_a),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data_a)
  );

  rc_ctu_buffer u_buffer_b (
    .clk      (clk),
    .read_clk (lanes_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (wr_en & wr_buffer),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (rd_en_b),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data_b)
  );

  // SCAN READER AND SPINE
  wire        reader_open;
  wire        pair_valid;
  wire [70:0] pair;
  wire        spine_valid;
  wire [70:0] spine_pair;

  rc_scan_reader u_scan_reader (
    .clk             (lanes_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .region_open     (reader_open),
    .queue_entry     (queue_entry),
    .write_pointer   (write_pointer),
    .pushed_work     (pushed_work),
    .pushed_ctus     (pushed_ctus),
    .row_last_ctu    (row_last_ctu),
    .read_pointer    (read_pointer),
    .popped_work     (popped_work),
    .wr_next         (wr_next),
    .wr_next_buffer  (wr_next_buffer),
    .rd_en_a         (rd_en_a),
    .rd_en_b         (rd_en_b),
    .rd_addr         (rd_addr),
    .rd_data_a       (rd_data_a),
    .rd_data_b       (rd_data_b),
    .reader_work     (reader_work),
    .buffer_releases (buffer_releases),
    .pair_valid      (pair_valid),
    .pair            (pair)
  );

  rc_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk         (lanes_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pair_valid  (pair_valid),
    .pair        (pair),
    .spine_valid (spine_valid),
    .spine_pair  (spine_pair)
  );

  // LANES
  wire [LANES*32-1:0] lane_sum;
  wire [LANES-1:0]    lane_valid;
  wire [LANES*6-1:0]  lane_qp;
  wire [LANES-1:0]    lane_qp_change;
  wire [LANES-1:0]    lane_row_end;
  wire                lane_sum_taken;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      rc_lane #(
        .OFFSET (i - (LANES - 1) / 2)
      ) u_lane (
        .clk        (lanes_clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .base_qp    (base_qp),
        .deadzone   (deadzone),
        .weights    (weights),
        .pair_valid (spine_valid),
        .pair       (spine_pair),
        .qp_change  (lane_qp_change[i]),
        .row_end    (lane_row_end[i]),
        .sum_valid  (lane_valid[i]),
        .sum        (lane_sum[i*32 +: 32]),
        .lane_qp    (lane_qp[i*6 +: 6]),
        .sum_taken  (lane_sum_taken)
      );
    end
  endgenerate

  assign lanes_open = reader_open | (|lane_qp_change);

  // CONTROLLER AND HISTORY
  wire        controller_open;
  wire [31:0] fullness;
  wire [7:0]  dropped_counts;
  wire        hist_rd_en;
  wire        hist_rd_bank;
  wire [7:0]  hist_rd_row;
  wire        hist_rd_hit;
  wire [15:0] hist_rd_ratio;
  wire        hist_wr_en;
  wire        hist_wr_bank;
  wire [7:0]  hist_wr_row;
  wire [15:0] hist_wr_ratio;
  wire        hist_clear_all;
  wire        hist_clear_bank_en;
  wire        hist_clear_bank;
  wire        div_start;
  wire [21:0] div_count;
  wire [31:0] div_estimate;
  wire        div_done;
  wire [15:0] div_ratio;

  rc_controller #(
    .LANES (LANES)
  ) u_controller (
    .clk                (clk),
    .region_clk         (control_clk),
    .region_enabled     (control_enabled),
    .region_open        (controller_open),
    .rst                (rst),
    .scan_en            (scan_en),
    .lane_sum           (lane_sum),
    .lane_sum_valid     (&lane_valid),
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
    .hist_rd_valid_word (hist_rd_hit),
    .hist_rd_ratio      (hist_rd_ratio),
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

  rc_history u_history (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear_all     (hist_clear_all),
    .clear_bank_en (hist_clear_bank_en),
    .clear_bank    (hist_clear_bank),
    .rd_en         (hist_rd_en),
    .rd_bank       (hist_rd_bank),
    .rd_row        (hist_rd_row),
    .rd_hit        (hist_rd_hit),
    .rd_ratio      (hist_rd_ratio),
    .wr_en         (hist_wr_en),
    .wr_bank       (hist_wr_bank),
    .wr_row        (hist_wr_row),
    .wr_ratio      (hist_wr_ratio)
  );

  rc_ratio_div u_ratio_div (
    .clk      (control_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (div_start),
    .count    (div_count),
    .estimate (div_estimate),
    .done     (div_done),
    .ratio    (div_ratio)
  );

  // The lanes' row end opens the control region at once, so the sums are
  // taken in the same cycle as with an open region
  assign control_open = controller_open | frame_cmd_open | cdc_open | (|lane_row_end);

  // STATUS
  assign core_status = {discarded_beats, dropped_counts, frame_count, fullness};

endmodule
