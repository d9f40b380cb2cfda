// Write and read order of the controller's history requests, checked in the control region.
module controller_order #(
  parameter LANES = 4,
  parameter STRENGTHEN = 1, // add the internal invariants meant for induction
  parameter CONTROL = 0     // 1 lets a frame start before the last decision, which must fail
) (
  input                 clk,
  input                 rst,
  input                 other_open,       // configuration copy opens the region too
  input  [LANES*32-1:0] lane_sum,
  input  [LANES*6-1:0]  lane_qp,
  input                 row_end,
  input                 frame_begin,
  input                 s_cmd_valid,
  input  [47:0]         s_cmd_data,
  input                 config_valid,
  input  [27:0]         buffer_size,
  input  [27:0]         target_level,
  input  [3:0]          gain_shift,
  input                 m_dec_ready,
  input                 s_bits_valid,
  input  [31:0]         s_bits_data,
  input                 hist_rd_valid_word,
  input  [15:0]         hist_rd_ratio
);

  wire scan_en = 1'b0;

  // CONTROL REGION
  wire control_open;
  wire control_enabled;
  wire control_clk;

  rc_region_gate u_control_region (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .open      (control_open),
    .enabled   (control_enabled),
    .gated_clk (control_clk)
  );

  // FRAME COMMANDS
  wire        frame_cmd_open;
  wire        s_cmd_ready;
  wire        frame_start;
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
  reg         frame_request;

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

  // CONTROLLER AND DIVIDER
  wire        controller_open;
  wire        lane_sum_valid;
  wire        lane_sum_taken;
  wire        m_dec_valid;
  wire [39:0] m_dec_data;
  wire        s_bits_ready;
  wire        room;
  wire        frame_done;
  wire [31:0] fullness;
  wire [7:0]  dropped_counts;
  wire        hist_rd_en;
  wire        hist_rd_bank;
  wire [7:0]  hist_rd_row;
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

  assign control_open = controller_open | frame_cmd_open | other_open | row_end;

  // RESET
  // Taken to last at least two cycles, where the synchronizer gives five.
  // The region gate passes the second edge.
  reg started = 1'b0;
  reg reset_last = 1'b0;
  reg reset_before = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    reset_last <= rst;
    reset_before <= reset_last;
  end

  always @(*) begin
    if (!started)
      assume (rst);
    if (started && reset_last && !reset_before)
      assume (rst);
  end

  // INGEST AND LANES
  // The ingest starts a frame only with a command pending, after the last
  // decision of the previous frame, and once per frame. The lanes end at
  // most frame_rows rows in a frame, each into a free hold register, and
  // the first one well after the frame's first beat.
  reg       in_frame;
  reg       row_toggle;
  reg [8:0] rows_ended;
  reg [3:0] since_begin;

  wire lanes_empty = (row_toggle == lane_sum_taken);

  assign lane_sum_valid = row_toggle ^ lane_sum_taken;

  always @(posedge clk) begin
    if (rst) begin
      frame_request <= 1'b0;
      in_frame <= 1'b0;
      row_toggle <= 1'b0;
      rows_ended <= 9'd0;
      since_begin <= 4'd0;
    end else begin
      frame_request <= frame_request ^ frame_begin;
      row_toggle <= row_toggle ^ row_end;

      if (frame_begin) begin
        in_frame <= 1'b1;
        rows_ended <= 9'd0;
        since_begin <= 4'd0;
      end else begin
        if (row_end && rows_ended + 9'd1 == frame_rows)
          in_frame <= 1'b0;
        if (row_end)
          rows_ended <= rows_ended + 9'd1;
        if (since_begin != 4'd8)
          since_begin <= since_begin + 4'd1;
      end
    end
  end

  wire frame_hold = (CONTROL == 1) ? 1'b1 : frame_done;

  always @(*) begin
    if (frame_begin)
      assume (!rst && !in_frame && cmd_pending && frame_hold);
    if (row_end)
      assume (!rst && in_frame && since_begin == 4'd8 && rows_ended < frame_rows && lanes_empty);
  end

  // ISSUED ROWS
  wire clears0 = hist_clear_all | (hist_clear_bank_en & ~hist_clear_bank);
  wire clears1 = hist_clear_all | (hist_clear_bank_en & hist_clear_bank);

  reg [8:0] issued0;
  reg [8:0] issued1;
  reg       write_last;
  reg       write_before;
  reg       read_last;

  always @(posedge clk) begin
    if (rst | clears0)
      issued0 <= 9'd0;
    else if (hist_wr_en & ~hist_wr_bank)
      issued0 <= issued0 + 9'd1;

    if (rst | clears1)
      issued1 <= 9'd0;
    else if (hist_wr_en & hist_wr_bank)
      issued1 <= issued1 + 9'd1;

    write_last <= hist_wr_en;
    write_before <= write_last;
    read_last <= hist_rd_en;
  end

  // ORDER
  wire checked = started & ~rst;

  always @(*) begin
    if (checked) begin
      if (hist_wr_en) begin
        assert (hist_wr_bank ? !clears1 : !clears0);
        assert (!write_last && !write_before);
        assert ({1'b0, hist_wr_row} == (hist_wr_bank ? issued1 : issued0));
      end
      if (hist_rd_en)
        assert (!read_last);
    end
  end

  // PROBES
  // Tied to the controller's registers after flattening
  (* keep *) wire         probe_frame_switch;
  (* keep *) wire         probe_take;
  (* keep *) wire         probe_taken;
  (* keep *) wire [8:0]   probe_phase;
  (* keep *) wire         probe_accept;
  (* keep *) wire [7:0]   probe_row_index;
  (* keep *) wire         probe_last_row;
  (* keep *) wire         probe_dec_last;
  (* keep *) wire [7:0]   probe_snap_row;
  (* keep *) wire         probe_snap_parity;
  (* keep *) wire [4:0]   probe_write_pointer;
  (* keep *) wire [4:0]   probe_read_pointer;
  (* keep *) wire [5:0]   probe_table_count;
  (* keep *) wire [31:0]  probe_excluded;
  (* keep *) wire [319:0] probe_entry_tag;
  (* keep *) wire [9:0]   probe_head_tag;
  (* keep *) wire         probe_head_reload;
  (* keep *) wire         probe_head_started;
  (* keep *) wire         probe_recompute_issue;
  (* keep *) wire         probe_recompute_tree;
  (* keep *) wire         probe_recompute_add;
  (* keep *) wire         probe_delta_stage;
  (* keep *) wire         probe_count_book;
  (* keep *) wire         probe_divide_stage;
  (* keep *) wire [7:0]   probe_book_row;
  (* keep *) wire         probe_book_parity;
  (* keep *) wire         probe_book_excluded;
  (* keep *) wire         probe_bits_valid;
  (* keep *) wire         probe_bits_ready;
  (* keep *) wire         probe_lane_valid;
  (* keep *) wire         probe_divider_busy;
  (* keep *) wire         probe_divider_done;
  (* keep *) wire         probe_frame_ack;

  // INDUCTION STRENGTHENING
  generate
    if (STRENGTHEN) begin : g_strengthen
      wire mark_all = hist_clear_all;
      wire mark_parity = hist_clear_bank_en;

      // Entries by index, with the exclusion that a frame switch in this
      // cycle adds. Position counts from the head.
      wire [31:0]  used;
      wire [31:0]  live;
      wire [31:0]  entry_parity;
      wire [255:0] entry_row;
      wire [31:0]  head_side;

      genvar index;
      for (index = 0; index < 32; index = index + 1) begin : g_entry
        wire [9:0] tag = probe_entry_tag[index*10 +: 10];
        wire [4:0] position = index - probe_read_pointer;
        wire       excluded = probe_excluded[index] | mark_all | (mark_parity & (tag[8] == parity));

        assign used[index] = {1'b0, position} < probe_table_count;
        assign live[index] = used[index] & ~excluded;
        assign entry_parity[index] = tag[8];
        assign entry_row[index*8 +: 8] = tag[7:0];
        assign head_side[index] = (position == 5'd0);
      end

      // Rows of the current frame in the table
      reg [8:0] current_entries;
      integer entry;

      always @(*) begin
        current_entries = 9'd0;
        for (entry = 0; entry < 32; entry = entry + 1)
          current_entries = current_entries + {8'd0, live[entry] & (entry_parity[entry] == parity)};
      end

      wire [4:0] tail = probe_write_pointer - 5'd1;
      wire       tail_current = live[tail] & (entry_parity[tail] == parity);
      wire [7:0] tail_row = entry_row[tail*8 +: 8];

      wire book_hit = mark_all | (mark_parity & (probe_book_parity == parity));
      wire book_live = (probe_delta_stage | probe_divide_stage) & ~probe_book_excluded & ~book_hit;
      wire book_current = book_live & (probe_book_parity == parity);
      wire book_previous = book_live & (probe_book_parity != parity);

      wire [8:0] issued_now0 = clears0 ? 9'd0 : issued0;
      wire [8:0] issued_now1 = clears1 ? 9'd0 : issued1;
      wire [8:0] issued_current = parity ? issued_now1 : issued_now0;
      wire [8:0] issued_book = probe_book_parity ? issued_now1 : issued_now0;

      wire captured = (|probe_phase) | m_dec_valid | probe_accept;
      wire in_flight = probe_take | captured;
      wire waiting = lane_sum_valid & ~probe_take & ~probe_taken;
      wire [7:0] next_row = probe_frame_switch ? 8'd0 : captured ? probe_snap_row : probe_row_index;

      wire previous_live = |(live & ~(parity ? entry_parity : ~entry_parity));

      wire early = in_frame & (since_begin < 4'd8);
      wire settled = ~in_frame | (since_begin >= 4'd2);

      always @(*) begin
        if (checked) begin
          // Region
          if (probe_frame_switch | hist_clear | probe_take | probe_taken | (|probe_phase) | m_dec_valid |
              probe_accept | probe_head_reload | probe_recompute_issue | probe_recompute_tree |
              probe_recompute_add | probe_delta_stage | probe_count_book | probe_divide_stage |
              probe_bits_valid | probe_lane_valid | lane_sum_valid | (frame_request != probe_frame_ack))
            assert (control_enabled);

          // Frame start
          assert (since_begin <= 4'd8);
          assert ((frame_request != probe_frame_ack) == (in_frame && since_begin == 4'd0));
          assert (probe_frame_switch == (in_frame && since_begin == 4'd1));
          if (hist_clear)
            assert (probe_frame_switch);
          if (early)
            assert (!lane_sum_valid && !in_flight && !probe_taken);
          if (frame_done && !in_frame)
            assert (!lane_sum_valid && !probe_take && !probe_taken && !(|probe_phase) && !m_dec_valid);
          if (in_frame && since_begin != 4'd0)
            assert (rows_ended < frame_rows && !frame_done);
          if (!in_frame)
            assert (rows_ended == frame_rows);

          // Rows, one in flight at a time
          assert (frame_rows <= 9'd256);
          assert ({3'd0, probe_take} + {3'd0, m_dec_valid} + {3'd0, probe_accept} +
                  {3'd0, probe_phase[0]} + {3'd0, probe_phase[1]} + {3'd0, probe_phase[2]} +
                  {3'd0, probe_phase[3]} + {3'd0, probe_phase[4]} + {3'd0, probe_phase[5]} +
                  {3'd0, probe_phase[6]} + {3'd0, probe_phase[7]} <= 4'd1);
          if (probe_phase[8])
            assert (m_dec_valid);
          if (probe_take | probe_taken)
            assert (lane_sum_valid);
          if (probe_take)
            assert (!captured);
          if (settled) begin
            assert (rows_ended >= {8'd0, waiting} + {8'd0, probe_take});
            assert (probe_row_index == rows_ended[7:0] - {7'd0, waiting} - {7'd0, probe_take});
          end
          if ((~in_frame | (since_begin >= 4'd3)) && !probe_taken)
            assert (probe_last_row == ({1'b0, probe_row_index} + 9'd1 == frame_rows));
          if (captured) begin
            assert (probe_snap_row + 8'd1 == probe_row_index);
            assert (probe_snap_parity == parity);
            assert (probe_dec_last == ({1'b0, probe_snap_row} + 9'd1 == frame_rows));
          end
          if (m_dec_valid | probe_accept)
            assert (m_dec_data[38:30] == {probe_snap_parity, probe_snap_row});
          if (!(in_frame && since_begin == 4'd0))
            assert ({1'b0, rows_ended} == {1'b0, issued_current} + {9'd0, book_current} + {1'b0, current_entries} +
                                          {9'd0, in_flight} + {9'd0, waiting});
          assert (issued0 <= 9'd256 && issued1 <= 9'd256);

          // Table
          assert ({1'b0, probe_table_count} + {6'd0, in_flight} <= 7'd32);
          assert (probe_write_pointer == probe_read_pointer + probe_table_count[4:0]);
          if (probe_table_count != 6'd0 && !probe_head_reload)
            assert (probe_head_tag == probe_entry_tag[probe_read_pointer*10 +: 10]);
          if (probe_head_reload)
            assert (probe_head_started);

          // Booking and divider
          if (probe_bits_valid)
            assert (!probe_bits_ready);
          if (probe_head_started)
            assert (probe_bits_valid);
          if (probe_delta_stage | probe_divide_stage)
            assert (probe_head_started);
          if (probe_divide_stage)
            assert (probe_divider_busy != probe_divider_done);
          if (probe_divider_busy | probe_divider_done)
            assert (probe_divide_stage && !probe_delta_stage);
          if (write_last | write_before)
            assert (!probe_delta_stage && !probe_divide_stage);
          if (write_last)
            assert (probe_head_started || !probe_bits_valid);
          if (book_live)
            assert ({1'b0, probe_book_row} == issued_book);
          if (book_previous)
            assert (issued_current == 9'd0);
          if (previous_live)
            assert (issued_current == 9'd0 && !book_current);

          // Order of the live entries
          if (tail_current)
            assert (next_row == tail_row + 8'd1);
          else
            assert (next_row == issued_current[7:0] + {7'd0, book_current});
        end
      end

      // The oldest live entry is the next row of its bank, and each live
      // entry follows the one before it
      for (index = 0; index < 32; index = index + 1) begin : g_order
        localparam integer BEFORE = (index + 31) % 32;

        wire [7:0] row = entry_row[index*8 +: 8];
        wire [7:0] row_before = entry_row[BEFORE*8 +: 8];
        wire       parity_here = entry_parity[index];
        wire       parity_before = entry_parity[BEFORE];
        wire       first = live[index] & (head_side[index] | ~live[BEFORE]);
        wire       follows = live[index] & ~head_side[index] & live[BEFORE];
        wire [8:0] issued_first = parity_here ? issued_now1 : issued_now0;
        wire       book_same = book_live & (probe_book_parity == parity_here);

        always @(*) begin
          if (checked) begin
            if (first)
              assert ({1'b0, row} == issued_first + {8'd0, book_same});
            if (live[index] && !head_side[index])
              assert (used[BEFORE]);
            if (used[index] && !head_side[index] && !live[index])
              assert (!live[BEFORE]);
            if (follows && parity_here == parity_before)
              assert ({1'b0, row} == {1'b0, row_before} + 9'd1);
            if (follows && parity_here != parity_before)
              assert (parity_before != parity && row == 8'd0);
          end
        end
      end
    end
  endgenerate

endmodule
