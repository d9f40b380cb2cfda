// Row-end QP decision, outstanding-decision table and bit-count booking.
module rc_controller #(
  parameter integer LANES = 6
) (
  input                 clk,
  input                 rst,
  input                 scan_en,
  input  [LANES*32-1:0] lane_sum,
  input                 lane_sum_valid,
  input  [LANES*6-1:0]  lane_qp,
  output                lane_sum_take,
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

  localparam integer PAIRS = (LANES + 1) / 2;
  localparam integer SLOTS = 2 * PAIRS;
  localparam integer DEPTH = 32;

  // Steps of a row, counted from the cycle after the take
  localparam [3:0] STEP_RATIO = 4'd2;
  localparam [3:0] STEP_ISSUE = 4'd3;
  localparam [3:0] STEP_SUM = 4'd4;
  localparam [3:0] STEP_KEY = 4'd5;
  localparam [3:0] STEP_PICK = 4'd6;
  localparam [3:0] PAIR_STEPS = PAIRS[3:0];
  localparam [3:0] STEP_DECIDE = STEP_PICK + PAIR_STEPS;
  localparam [3:0] STEP_BOOK = STEP_DECIDE + 4'd1;

  // FRAME SWITCH
  // The frame command unit presents the new parity and hist_clear in the
  // cycle after frame_start, and every exclusion and clear acts then.
  reg frame_switch;

  always @(posedge clk) begin
    if (rst)
      frame_switch <= 1'b0;
    else
      frame_switch <= frame_start;
  end

  wire mark_all = frame_switch & hist_clear;
  wire mark_parity = frame_switch & ~hist_clear;

  assign hist_clear_all = mark_all;
  assign hist_clear_bank_en = mark_parity;
  assign hist_clear_bank = parity;

  // ROW SEQUENCING
  reg  [3:0]  step;
  reg         lane_valid_q;
  reg         take_q;
  reg         dec_valid_q;
  reg         dec_last_q;
  reg         accept_q;
  reg  [5:0]  table_count;
  reg  [7:0]  row_index;
  reg         frame_done_q;
  reg         room_q;

  wire table_full = (table_count == 6'd32);
  wire row_busy = (step != 4'd0) | dec_valid_q | accept_q;
  wire take = lane_valid_q & ~row_busy & ~table_full;
  wire dec_accept = dec_valid_q & m_dec_ready;
  wire last_row = ({1'b0, row_index} + 9'd1 == frame_rows);
  wire [6:0] reserved = {1'b0, table_count} + {6'd0, row_busy};

  always @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
      lane_valid_q <= 1'b0;
      take_q <= 1'b0;
      accept_q <= 1'b0;
      row_index <= 8'd0;
      frame_done_q <= 1'b1;
      room_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_sum_valid;
      take_q <= take;
      accept_q <= dec_accept;

      if (take)
        step <= 4'd1;
      else if (step == STEP_BOOK)
        step <= 4'd0;
      else if (step != 4'd0)
        step <= step + 4'd1;

      if (frame_switch)
        row_index <= 8'd0;
      else if (take)
        row_index <= row_index + 8'd1;

      if (frame_start)
        frame_done_q <= 1'b0;
      else if (dec_accept & dec_last_q)
        frame_done_q <= 1'b1;

      room_q <= ~lane_valid_q & (reserved < 7'd32);
    end
  end

  // ROW INPUT
  wire input_clk;

  rc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  wire target_clk;

  rc_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (target_clk)
  );

  reg [31:0] fullness_q;
  reg [33:0] level_gap;
  reg [32:0] buffer_gap;
  reg [26:0] snap_target16;
  reg [7:0]  snap_row;
  reg        snap_parity;
  reg        snap_epoch;
  reg [5:0]  snap_base_qp;

  wire [22:0] target_bits = last_row ? last_row_target : row_target;
  wire [31:0] buffer16 = {buffer_size, 4'd0};
  wire [31:0] level16 = {target_level, 4'd0};

  // The fullness enters the row only as L16 - F and B16 - F
  always @(posedge input_clk) begin
    if (rst) begin
      level_gap <= 34'd0;
      snap_row <= 8'd0;
      snap_parity <= 1'b0;
      snap_epoch <= 1'b0;
    end else begin
      level_gap <= {2'b00, level16} - {2'b00, fullness_q};
      snap_row <= row_index;
      snap_parity <= parity;
      snap_epoch <= epoch;
    end
  end

  always @(posedge target_clk) begin
    if (rst) begin
      buffer_gap <= 33'd0;
      snap_target16 <= 27'd0;
      snap_base_qp <= 6'd0;
      dec_last_q <= 1'b0;
    end else begin
      buffer_gap <= {1'b0, buffer16} - {1'b0, fullness_q};
      snap_target16 <= {target_bits, 4'd0};
      snap_base_qp <= base_qp;
      dec_last_q <= last_row;
    end
  end

  wire [SLOTS*32-1:0] slot_estimate;
  wire [LANES*6-1:0]  held_qp;

  genvar lane;
  generate
    for (lane = 0; lane < SLOTS; lane = lane + 1) begin : g_input
      if (lane < LANES) begin : g_lane
        wire lane_clk;

        rc_clock_gate u_gate (
          .clk       (clk),
          .enable    (take | rst),
          .scan_en   (scan_en),
          .gated_clk (lane_clk)
        );

        reg [31:0] estimate;
        reg [5:0]  qp;

        always @(posedge lane_clk) begin
          if (rst) begin
            estimate <= 32'd0;
            qp <= 6'd0;
          end else begin
            estimate <= lane_sum[lane*32 +: 32];
            qp <= lane_qp[lane*6 +: 6];
          end
        end

        assign slot_estimate[lane*32 +: 32] = estimate;
        assign held_qp[lane*6 +: 6] = qp;
      end else begin : g_pad
        assign slot_estimate[lane*32 +: 32] = 32'd0;
      end
    end
  endgenerate

  assign hist_rd_en = take;
  assign hist_rd_bank = ~parity;
  assign hist_rd_row = row_index;

  // DEMAND AND HEADROOM
  // demand = max(T16 + ((L16 - F) >>> gain), 0), headroom = B16 + T16 - F
  wire [33:0] level_step = $signed(level_gap) >>> gain_shift;
  wire [33:0] demand_raw = {7'd0, snap_target16} + level_step;
  wire [33:0] headroom_raw = {buffer_gap[32], buffer_gap} + {7'd0, snap_target16};

  wire limit = (step == 4'd1);
  wire demand_clk;
  wire headroom_clk;

  rc_clock_gate u_demand_gate (
    .clk       (clk),
    .enable    (limit | rst),
    .scan_en   (scan_en),
    .gated_clk (demand_clk)
  );

  rc_clock_gate u_headroom_gate (
    .clk       (clk),
    .enable    (limit | rst),
    .scan_en   (scan_en),
    .gated_clk (headroom_clk)
  );

  reg [32:0] demand;
  reg [33:0] headroom;

  always @(posedge demand_clk) begin
    if (rst)
      demand <= 33'd0;
    else
      demand <= demand_raw[33] ? 33'd0 : demand_raw[32:0];
  end

  always @(posedge headroom_clk) begin
    if (rst)
      headroom <= 34'd0;
    else
      headroom <= headroom_raw;
  end

  // RATIO
  wire ratio_clk;

  rc_clock_gate u_ratio_gate (
    .clk       (clk),
    .enable    ((step == STEP_RATIO) | rst),
    .scan_en   (scan_en),
    .gated_clk (ratio_clk)
  );

  reg [15:0] ratio;

  always @(posedge ratio_clk) begin
    if (rst)
      ratio <= 16'd0;
    else
      ratio <= hist_rd_valid_word ? hist_rd_ratio : 16'h4000;
  end

  // CORRECTION AND SCORING
  // Two multipliers take one lane pair a cycle. Each 32 x 16 product is
  // split into four 32 x 4 partial products, summed in the next stage.
  wire issue = (step >= STEP_ISSUE) & (step < STEP_ISSUE + PAIR_STEPS);
  wire sum = (step >= STEP_SUM) & (step < STEP_SUM + PAIR_STEPS);
  wire score = (step >= STEP_KEY) & (step < STEP_KEY + PAIR_STEPS);
  wire pick = (step >= STEP_PICK) & (step < STEP_PICK + PAIR_STEPS);

  wire [1:0] issue_pair = step[1:0] - STEP_ISSUE[1:0];
  wire [1:0] key_pair = step[1:0] - STEP_KEY[1:0];
  wire [1:0] pick_pair = step[1:0] - STEP_PICK[1:0];

  wire [69:0] slot_key;
  wire [67:0] slot_corrected;
  wire [69:0] slot_delta;

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_multiplier
      wire [31:0]  operand = slot_estimate[(2 * issue_pair + side) * 32 +: 32];
      wire [143:0] partial;

      genvar part;
      for (part = 0; part < 4; part = part + 1) begin : g_part
        wire partial_clk;

        rc_clock_gate u_partial_gate (
          .clk       (clk),
          .enable    (issue | rst),
          .scan_en   (scan_en),
          .gated_clk (partial_clk)
        );

        reg [35:0] value;

        always @(posedge partial_clk) begin
          if (rst)
            value <= 36'd0;
          else
            value <= {4'd0, operand} * {32'd0, ratio[part*4 +: 4]};
        end

        assign partial[part*36 +: 36] = value;
      end

      // C = (E * R + 0x2000) >> 14
      /* verilator lint_off UNUSEDSIGNAL */
      wire [47:0] product = {12'd0, partial[35:0]} + {8'd0, partial[71:36], 4'd0} + {4'd0, partial[107:72], 8'd0} + {partial[143:108], 12'd0} + 48'h2000;
      /* verilator lint_on UNUSEDSIGNAL */

      wire sum_clk;

      rc_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (sum | rst),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
      );

      reg [33:0] corrected;

      always @(posedge sum_clk) begin
        if (rst)
          corrected <= 34'd0;
        else
          corrected <= product[47:14];
      end

      // over = C > headroom, error = |C - demand|
      wire        over = $signed({2'b00, corrected}) > $signed({{2{headroom[33]}}, headroom});
      wire [34:0] rise = {1'b0, corrected} - {2'b00, demand};
      wire [33:0] fall = {1'b0, demand} - corrected;
      wire [33:0] error = rise[34] ? fall[33:0] : rise[33:0];

      wire key_clk;
      wire carry_clk;

      rc_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (score | rst),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
      );

      rc_clock_gate u_carry_gate (
        .clk       (clk),
        .enable    (score | rst),
        .scan_en   (scan_en),
        .gated_clk (carry_clk)
      );

      reg [34:0] key;
      reg [33:0] key_corrected;
      reg [34:0] key_delta;

      // A padding lane of an odd lane count gets the largest key
      wire pad = (side == 1) & (LANES % 2 == 1) & (key_pair == PAIR_STEPS[1:0] - 2'd1);

      always @(posedge key_clk) begin
        if (rst)
          key <= 35'd0;
        else
          key <= pad ? {35{1'b1}} : {over, error};
      end

      always @(posedge carry_clk) begin
        if (rst)
          key_corrected <= 34'd0;
        else
          key_corrected <= corrected;
      end

      wire delta_clk;

      rc_clock_gate u_delta_gate (
        .clk       (clk),
        .enable    (score | rst),
        .scan_en   (scan_en),
        .gated_clk (delta_clk)
      );

      // Fullness change if this lane is chosen, C - T16
      always @(posedge delta_clk) begin
        if (rst)
          key_delta <= 35'd0;
        else
          key_delta <= {1'b0, corrected} - {8'd0, snap_target16};
      end

      assign slot_key[side*35 +: 35] = key;
      assign slot_corrected[side*34 +: 34] = key_corrected;
      assign slot_delta[side*35 +: 35] = key_delta;
    end
  endgenerate

  // LANE CHOICE
  // Keys arrive lane pair by lane pair in rising lane order. A later lane
  // wins an equal key, so ties go to the higher QP.
  wire [34:0] key_even = slot_key[34:0];
  wire [34:0] key_odd = slot_key[69:35];

  reg  [34:0] best_key;
  reg  [33:0] best_corrected;
  reg  [34:0] best_delta;
  reg  [2:0]  best_index;

  wire        odd_wins = (key_odd <= key_even);
  wire        odd_beats_best = (key_odd <= best_key);
  wire        even_beats_best = (key_even <= best_key);
  wire [34:0] pair_key = odd_wins ? key_odd : key_even;
  wire [33:0] pair_corrected = odd_wins ? slot_corrected[67:34] : slot_corrected[33:0];
  wire [34:0] pair_delta = odd_wins ? slot_delta[69:35] : slot_delta[34:0];
  wire [2:0]  pair_index = {pick_pair, odd_wins};

  wire pair_wins = (step == STEP_PICK) | (odd_wins ? odd_beats_best : even_beats_best);

  wire best_clk;
  wire chosen_clk;

  rc_clock_gate u_best_gate (
    .clk       (clk),
    .enable    ((pick & pair_wins) | rst),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  rc_clock_gate u_chosen_gate (
    .clk       (clk),
    .enable    ((pick & pair_wins) | rst),
    .scan_en   (scan_en),
    .gated_clk (chosen_clk)
  );

  always @(posedge best_clk) begin
    if (rst)
      best_key <= 35'd0;
    else
      best_key <= pair_key;
  end

  always @(posedge chosen_clk) begin
    if (rst) begin
      best_corrected <= 34'd0;
      best_index <= 3'd0;
    end else begin
      best_corrected <= pair_corrected;
      best_index <= pair_index;
    end
  end

  wire best_delta_clk;

  rc_clock_gate u_best_delta_gate (
    .clk       (clk),
    .enable    ((pick & pair_wins) | rst),
    .scan_en   (scan_en),
    .gated_clk (best_delta_clk)
  );

  always @(posedge best_delta_clk) begin
    if (rst)
      best_delta <= 35'd0;
    else
      best_delta <= pair_delta;
  end

  // DECISION
  wire [5:0]  chosen_qp = held_qp[best_index*6 +: 6];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0]  chosen_offset = chosen_qp - snap_base_qp;   // within -4..+4
  /* verilator lint_on UNUSEDSIGNAL */
  wire [19:0] estimate_bits = (best_corrected[33:24] != 10'd0) ? 20'hFFFFF : best_corrected[23:4];

  wire decide = (step == STEP_DECIDE);

  wire decision_clk;

  rc_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decide | rst),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  reg [39:0] dec_data_q;

  always @(posedge decision_clk) begin
    if (rst)
      dec_data_q <= 40'd0;
    else
      dec_data_q <= {snap_epoch, snap_parity, snap_row, chosen_offset[3:0], chosen_qp, estimate_bits};
  end

  always @(posedge clk) begin
    if (rst)
      dec_valid_q <= 1'b0;
    else
      dec_valid_q <= decide | (dec_valid_q & ~m_dec_ready);
  end

  // OUTSTANDING TABLE
  // Entries hold {tag, C, E} and are pushed the cycle after the decision
  // handshake. Entries load the push bus during reset, which is zero by then,
  // because its sources reset in the first cycle.
  reg  [4:0]  write_pointer;
  reg  [4:0]  read_pointer;
  reg  [31:0] excluded;

  wire        push = accept_q;
  wire [9:0]  push_tag = dec_data_q[39:30];
  wire [33:0] push_corrected = best_corrected;
  wire [31:0] push_estimate = slot_estimate[best_index*32 +: 32];

  wire [DEPTH*10-1:0] entry_tag;
  wire [DEPTH*34-1:0] entry_corrected;
  wire [DEPTH*32-1:0] entry_estimate;
  wire [DEPTH-1:0]    push_select;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire load = push & (write_pointer == entry);

      assign push_select[entry] = load;

      wire tag_clk;
      wire estimate_clk;

      rc_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (load | rst),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      rc_clock_gate u_estimate_gate (
        .clk       (clk),
        .enable    (load | rst),
        .scan_en   (scan_en),
        .gated_clk (estimate_clk)
      );

      reg [9:0]  tag;
      reg [33:0] corrected;
      reg [31:0] estimate;

      always @(posedge tag_clk) begin
        tag <= push_tag;
        corrected <= push_corrected;
      end

      always @(posedge estimate_clk) begin
        estimate <= push_estimate;
      end

      assign entry_tag[entry*10 +: 10] = tag;
      assign entry_corrected[entry*34 +: 34] = corrected;
      assign entry_estimate[entry*32 +: 32] = estimate;
    end
  endgenerate

  // Exclusion at a frame switch: every entry on a clear, else the entries
  // of the bank that the new frame writes
  wire        push_hit = mark_all | (mark_parity & (push_tag[8] == parity));
  wire [31:0] switch_hit;
  wire [31:0] excluded_next;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_exclusion
      assign switch_hit[entry] = mark_all | (mark_parity & (entry_tag[entry*10 + 8] == parity));
      assign excluded_next[entry] = push_select[entry] ? push_hit : (excluded[entry] | switch_hit[entry]);
    end
  endgenerate


  wire excluded_clk;

  rc_clock_gate u_excluded_gate (
    .clk       (clk),
    .enable    (push | frame_switch | rst),
    .scan_en   (scan_en),
    .gated_clk (excluded_clk)
  );

  always @(posedge excluded_clk) begin
    if (rst)
      excluded <= 32'd0;
    else
      excluded <= excluded_next;
  end

  // COUNT PORT
  reg        bits_ready_q;
  reg        head_stage;
  reg        delta_stage;
  reg        divide_stage;
  reg [31:0] bits_data_q;

  wire bits_take = s_bits_valid & bits_ready_q;

  wire bits_clk;

  rc_clock_gate u_bits_gate (
    .clk       (clk),
    .enable    (bits_take | rst),
    .scan_en   (scan_en),
    .gated_clk (bits_clk)
  );

  always @(posedge bits_clk) begin
    if (rst)
      bits_data_q <= 32'd0;
    else
      bits_data_q <= s_bits_data;
  end

  // HEAD MATCH
  wire [9:0]  head_tag = entry_tag[read_pointer*10 +: 10];
  wire [33:0] head_corrected = entry_corrected[read_pointer*34 +: 34];
  wire [31:0] head_estimate = entry_estimate[read_pointer*32 +: 32];
  wire        head_excluded = excluded[read_pointer] | switch_hit[read_pointer];

  wire head_match = head_stage & (table_count != 6'd0) & (bits_data_q[31:22] == head_tag);
  wire head_miss = head_stage & ~head_match;
  wire pop = head_match;

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      table_count <= 6'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
      table_count <= table_count + {5'd0, push} - {5'd0, pop};
    end
  end

  // BOOKING
  wire booking_clk;
  wire book_corrected_clk;
  wire book_estimate_clk;

  rc_clock_gate u_booking_gate (
    .clk       (clk),
    .enable    (head_match | rst),
    .scan_en   (scan_en),
    .gated_clk (booking_clk)
  );

  rc_clock_gate u_book_corrected_gate (
    .clk       (clk),
    .enable    (head_match | rst),
    .scan_en   (scan_en),
    .gated_clk (book_corrected_clk)
  );

  rc_clock_gate u_book_estimate_gate (
    .clk       (clk),
    .enable    (head_match | rst),
    .scan_en   (scan_en),
    .gated_clk (book_estimate_clk)
  );

  reg [21:0] book_count;
  reg [33:0] book_corrected;
  reg [31:0] book_estimate;
  reg [7:0]  book_row;
  reg        book_parity;
  reg        book_excluded;

  always @(posedge booking_clk) begin
    if (rst) begin
      book_count <= 22'd0;
      book_row <= 8'd0;
      book_parity <= 1'b0;
    end else begin
      book_count <= bits_data_q[21:0];
      book_row <= head_tag[7:0];
      book_parity <= head_tag[8];
    end
  end

  always @(posedge book_corrected_clk) begin
    if (rst)
      book_corrected <= 34'd0;
    else
      book_corrected <= head_corrected;
  end

  always @(posedge book_estimate_clk) begin
    if (rst)
      book_estimate <= 32'd0;
    else
      book_estimate <= head_estimate;
  end

  // The entry in booking is excluded by a frame switch like a table entry
  wire book_hit = mark_all | (mark_parity & (book_parity == parity));
  wire book_skip = book_excluded | book_hit;

  always @(posedge clk) begin
    if (rst)
      book_excluded <= 1'b0;
    else if (head_match)
      book_excluded <= head_excluded;
    else if (book_hit)
      book_excluded <= 1'b1;
  end

  wire start_divide = delta_stage & ~book_skip;
  wire write_history = divide_stage & div_done & ~book_skip;
  wire bits_busy = bits_take | head_match | start_divide | (divide_stage & ~div_done);

  reg [7:0] dropped_q;

  always @(posedge clk) begin
    if (rst) begin
      bits_ready_q <= 1'b0;
      head_stage <= 1'b0;
      delta_stage <= 1'b0;
      divide_stage <= 1'b0;
      dropped_q <= 8'd0;
    end else begin
      bits_ready_q <= ~bits_busy;
      head_stage <= bits_take;
      delta_stage <= head_match;
      divide_stage <= start_divide | (divide_stage & ~div_done);
      if (head_miss & (dropped_q != 8'hFF))
        dropped_q <= dropped_q + 8'd1;
    end
  end

  wire [34:0] count_delta_next = {9'd0, book_count, 4'd0} - {1'b0, book_corrected};

  wire delta_clk;

  rc_clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (delta_stage | rst),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  reg [34:0] count_delta;
  reg        count_book;

  always @(posedge delta_clk) begin
    if (rst)
      count_delta <= 35'd0;
    else
      count_delta <= count_delta_next;
  end

  always @(posedge clk) begin
    if (rst)
      count_book <= 1'b0;
    else
      count_book <= delta_stage;
  end

  // FULLNESS
  // A decision and a count that meet in one cycle are added and clamped once
  // The upper clamp is taken from a second sum, F + terms - B16 - 1, which
  // is formed beside the first so that no compare follows the adder.
  wire        decision_book = (step == STEP_BOOK);
  wire [36:0] decision_term = decision_book ? {{2{best_delta[34]}}, best_delta} : 37'd0;
  wire [36:0] count_term = count_book ? {{2{count_delta[34]}}, count_delta} : 37'd0;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [36:0] fullness_sum = {5'd0, fullness_q} + decision_term + count_term;
  wire [36:0] fullness_excess = {5'd0, fullness_q} + decision_term + count_term + {5'h1F, ~buffer16};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        fullness_low = fullness_sum[36];
  wire        fullness_high = ~fullness_low & ~fullness_excess[36];

  wire fullness_clk;

  rc_clock_gate u_fullness_gate (
    .clk       (clk),
    .enable    (decision_book | count_book | rst),
    .scan_en   (scan_en),
    .gated_clk (fullness_clk)
  );

  always @(posedge fullness_clk) begin
    if (rst | fullness_low)
      fullness_q <= 32'd0;
    else if (fullness_high)
      fullness_q <= buffer16;
    else
      fullness_q <= fullness_sum[31:0];
  end

  // OUTPUTS
  assign lane_sum_take = take_q;
  assign m_dec_valid = dec_valid_q;
  assign m_dec_data = dec_data_q;
  assign s_bits_ready = bits_ready_q;
  assign room = room_q;
  assign frame_done = frame_done_q;
  assign fullness = {4'd0, fullness_q[31:4]};
  assign dropped_counts = dropped_q;

  assign div_start = start_divide;
  assign div_count = book_count;
  assign div_estimate = book_estimate;

  assign hist_wr_en = write_history;
  assign hist_wr_bank = book_parity;
  assign hist_wr_row = book_row;
  assign hist_wr_ratio = div_ratio;

endmodule
