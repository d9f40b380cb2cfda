// Row-end QP decision, outstanding-decision table and bit-count booking.
module rc_controller #(
  parameter integer LANES = 6
) (
  input                 clk,
  input                 region_clk,       // control region
  input                 region_enabled,
  output                region_open,
  input                 rst,
  input                 scan_en,
  input  [LANES*32-1:0] lane_sum,
  input                 lane_sum_valid,
  input  [LANES*6-1:0]  lane_qp,
  output                lane_sum_taken,   // toggles when a row's sums have been taken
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

  // Row schedule in cycles after the take. Lane pair p is picked from the
  // lanes in cycle PRE + p and reaches the choice in cycle PICK + p.
  localparam integer PRE = 1;
  localparam integer ISSUE = 2;
  localparam integer TREE = 3;
  localparam integer ADD = 4;
  localparam integer SCORE = 5;
  localparam integer PICK = 6;
  localparam integer DECIDE = PICK + PAIRS;
  localparam integer BOOK = DECIDE + 1;

  // CARRY-SAVE ADDER
  function [47:0] csa_sum;
    input [47:0] a;
    input [47:0] b;
    input [47:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [47:0] csa_carry;
    input [47:0] a;
    input [47:0] b;
    input [47:0] c;
    begin
      csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // One radix-4 row: E, 2E or 3E as digit k selects, or 0. The low half of
  // the row takes its selects from the first copy, the high half from the
  // second.
  function [33:0] digit_row;
    input [31:0] estimate;
    input [33:0] triple;
    input [47:0] copies;
    input integer k;
    reg   [33:0] one;
    reg   [33:0] two;
    reg   [33:0] three;
    begin
      one = {{17{copies[24 + k]}}, {17{copies[k]}}};
      two = {{17{copies[32 + k]}}, {17{copies[8 + k]}}};
      three = {{17{copies[40 + k]}}, {17{copies[16 + k]}}};
      digit_row = ({2'b00, estimate} & one) | ({1'b0, estimate, 1'b0} & two) | (triple & three);
    end
  endfunction

  // FRAME SWITCH
  // The frame command unit presents the new parity and hist_clear in the
  // cycle after frame_start, and every exclusion and clear acts then.
  reg frame_switch;

  always @(posedge region_clk) begin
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
  // One phase bit per cycle of a row. The take itself is a register, worked
  // out a cycle ahead from the next state of the row and of the table, so
  // that the history read and the input gates start from a flop.
  reg  [BOOK:1] phase;
  reg           take;
  reg           taken;
  reg           taken_toggle;
  reg           lane_valid_q;
  reg           dec_valid_q;
  reg           dec_last_q;
  reg           accept_q;
  reg  [5:0]    table_count;
  reg  [7:0]    row_index;
  reg           last_row;
  reg           frame_done_q;
  reg           room_q;

  wire pop;
  wire push = accept_q;
  wire dec_accept = dec_valid_q & m_dec_ready;
  wire row_busy = (|phase) | dec_valid_q | accept_q;
  wire busy_next = take | (|phase[BOOK-1:1]) | dec_valid_q;
  wire full_next = ((table_count == 6'd32) & (push | ~pop)) | ((table_count == 6'd31) & push & ~pop);
  wire last_row_next = ({1'b0, row_index} + 9'd1 == frame_rows);
  wire [6:0] reserved = {1'b0, table_count} + {6'd0, row_busy};

  always @(posedge region_clk) begin
    if (rst) begin
      phase <= {BOOK{1'b0}};
      take <= 1'b0;
      taken <= 1'b0;
      taken_toggle <= 1'b0;
      lane_valid_q <= 1'b0;
      accept_q <= 1'b0;
      row_index <= 8'd0;
      last_row <= 1'b0;
      frame_done_q <= 1'b1;
      room_q <= 1'b0;
    end else begin
      phase <= {phase[BOOK-1:1], take};
      take <= lane_sum_valid & ~busy_next & ~full_next;
      taken <= take;
      taken_toggle <= taken_toggle ^ taken;
      lane_valid_q <= lane_sum_valid;
      accept_q <= dec_accept;

      if (frame_switch)
        row_index <= 8'd0;
      else if (take)
        row_index <= row_index + 8'd1;

      // Lags the row index by a cycle. The next take is always further away.
      last_row <= last_row_next;

      if (frame_start)
        frame_done_q <= 1'b0;
      else if (dec_accept & dec_last_q)
        frame_done_q <= 1'b1;

      room_q <= ~lane_valid_q & (reserved < 7'd32);
    end
  end

  wire pre = |phase[PRE +: PAIRS];
  wire issue = |phase[ISSUE +: PAIRS];
  wire tree = |phase[TREE +: PAIRS];
  wire add = |phase[ADD +: PAIRS];
  wire score = |phase[SCORE +: PAIRS];
  wire pick = |phase[PICK +: PAIRS];
  wire decide = phase[DECIDE];
  wire decision_book = phase[BOOK];

  // ROW INPUT
  wire level_gap_clk;
  wire buffer_gap_clk;
  wire snap_clk;

  rc_clock_gate u_level_gap_gate (
    .clk       (region_clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (level_gap_clk)
  );

  rc_clock_gate u_buffer_gap_gate (
    .clk       (region_clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (buffer_gap_clk)
  );

  rc_clock_gate u_snap_gate (
    .clk       (region_clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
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
  always @(posedge level_gap_clk) begin
    if (rst)
      level_gap <= 34'd0;
    else
      level_gap <= {2'b00, level16} - {2'b00, fullness_q};
  end

  always @(posedge buffer_gap_clk) begin
    if (rst)
      buffer_gap <= 33'd0;
    else
      buffer_gap <= {1'b0, buffer16} - {1'b0, fullness_q};
  end

  always @(posedge snap_clk) begin
    if (rst) begin
      snap_target16 <= 27'd0;
      snap_row <= 8'd0;
      snap_parity <= 1'b0;
      snap_epoch <= 1'b0;
      snap_base_qp <= 6'd0;
      dec_last_q <= 1'b0;
    end else begin
      snap_target16 <= {target_bits, 4'd0};
      snap_row <= row_index;
      snap_parity <= parity;
      snap_epoch <= epoch;
      snap_base_qp <= base_qp;
      dec_last_q <= last_row;
    end
  end

  // Each lane's estimate and QP stay in place until the next take, so the
  // chosen estimate can be pushed into the table
  wire [SLOTS*32-1:0] slot_estimate;
  wire [LANES*6-1:0]  held_qp;

  genvar lane;
  generate
    for (lane = 0; lane < SLOTS; lane = lane + 1) begin : g_slot
      if (lane < LANES) begin : g_lane
        wire slot_clk;

        rc_clock_gate u_slot_gate (
          .clk       (region_clk),
          .enable    (take | rst),
          .scan_en   (scan_en),
          .gated_clk (slot_clk)
        );

        reg [31:0] estimate;
        reg [5:0]  qp;

        always @(posedge slot_clk) begin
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
  // headroom = B16 + T16 - F and the shifted level gap in the cycle after
  // the take, demand = max(T16 + ((L16 - F) >>> gain), 0) in the next
  wire [33:0] level_shifted = $signed(level_gap) >>> gain_shift;
  wire [33:0] headroom_raw = {buffer_gap[32], buffer_gap} + {7'd0, snap_target16};

  wire level_step_clk;
  wire headroom_clk;
  wire demand_clk;

  rc_clock_gate u_level_step_gate (
    .clk       (region_clk),
    .enable    (phase[1] | rst),
    .scan_en   (scan_en),
    .gated_clk (level_step_clk)
  );

  rc_clock_gate u_headroom_gate (
    .clk       (region_clk),
    .enable    (phase[1] | rst),
    .scan_en   (scan_en),
    .gated_clk (headroom_clk)
  );

  rc_clock_gate u_demand_gate (
    .clk       (region_clk),
    .enable    (phase[2] | rst),
    .scan_en   (scan_en),
    .gated_clk (demand_clk)
  );

  reg [33:0] level_step;
  reg [33:0] headroom;
  reg [32:0] demand;

  always @(posedge level_step_clk) begin
    if (rst)
      level_step <= 34'd0;
    else
      level_step <= level_shifted;
  end

  always @(posedge headroom_clk) begin
    if (rst)
      headroom <= 34'd0;
    else
      headroom <= headroom_raw;
  end

  wire [33:0] demand_raw = {7'd0, snap_target16} + level_step;

  always @(posedge demand_clk) begin
    if (rst)
      demand <= 33'd0;
    else
      demand <= demand_raw[33] ? 33'd0 : demand_raw[32:0];
  end

  // OUTSTANDING TABLE READ
  // Entries hold {tag, E, R}. The head entry is copied out of the table in
  // the cycle after a pop, and its corrected estimate is kept beside it and
  // worked out again on the idle multiplier.
  reg  [4:0]  write_pointer;
  reg  [4:0]  read_pointer;
  reg  [31:0] excluded;
  reg  [9:0]  head_tag;
  reg  [31:0] head_estimate;
  reg  [15:0] head_ratio;
  reg         head_reload;
  reg  [33:0] head_corrected;
  reg         head_known;

  wire [DEPTH*10-1:0] entry_tag;
  wire [DEPTH*32-1:0] entry_estimate;
  wire [DEPTH*16-1:0] entry_ratio;

  // MULTIPLIER OPERANDS
  // Two multipliers take one lane pair a cycle. Multiplier 0 also works out
  // the head's corrected estimate whenever the row leaves it free.
  reg recompute_issue;
  reg recompute_tree;
  reg recompute_add;

  wire head_pending = ~head_known & (table_count != 6'd0);
  wire recompute = head_pending & ~head_reload & ~recompute_issue & ~recompute_tree & ~recompute_add & ~pre;

  wire [15:0] row_ratio = hist_rd_valid_word ? hist_rd_ratio : 16'h4000;

  always @(posedge region_clk) begin
    if (rst) begin
      recompute_issue <= 1'b0;
      recompute_tree <= 1'b0;
      recompute_add <= 1'b0;
    end else begin
      recompute_issue <= recompute;
      recompute_tree <= recompute_issue;
      recompute_add <= recompute_tree;
    end
  end

  wire [69:0] side_key;
  wire [67:0] side_key_corrected;
  wire [33:0] recomputed;
  wire [15:0] push_ratio;

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_multiplier
      wire own_pre = pre | ((side == 0) & recompute);
      wire own_issue = issue | ((side == 0) & recompute_issue);
      wire own_tree = tree | ((side == 0) & recompute_tree);
      wire digit_load = phase[ISSUE] | ((side == 0) & recompute_issue);

      // Lane 2p + side of pair p, picked by the phase bits
      reg [31:0] pair_estimate;

      integer pair;

      always @(*) begin
        pair_estimate = 32'd0;
        for (pair = 0; pair < PAIRS; pair = pair + 1)
          pair_estimate = pair_estimate | (slot_estimate[(2*pair + side)*32 +: 32] & {32{phase[PRE + pair]}});
      end

      wire pre_clk;

      rc_clock_gate u_pre_gate (
        .clk       (region_clk),
        .enable    (own_pre | rst),
        .scan_en   (scan_en),
        .gated_clk (pre_clk)
      );

      reg [31:0] picked;

      always @(posedge pre_clk) begin
        picked <= (side == 0) & ~pre ? head_estimate : pair_estimate;
      end

      // OPERANDS
      // The estimate goes on with its triple, so that each radix-4 digit of
      // the ratio selects 0, E, 2E or 3E.
      wire operand_clk;
      wire triple_clk;

      rc_clock_gate u_operand_gate (
        .clk       (region_clk),
        .enable    (own_issue | rst),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
      );

      rc_clock_gate u_triple_gate (
        .clk       (region_clk),
        .enable    (own_issue | rst),
        .scan_en   (scan_en),
        .gated_clk (triple_clk)
      );

      reg [31:0] operand;
      reg [33:0] triple;

      always @(posedge operand_clk) begin
        operand <= picked;
      end

      always @(posedge triple_clk) begin
        triple <= {1'b0, picked, 1'b0} + {2'b00, picked};
      end

      // One-hot selects of the eight digits, in two copies that each drive
      // half a row. Each copy has a gate of its own, which keeps synthesis
      // from merging them.
      wire [15:0] ratio_next = (side == 0) & ~phase[ISSUE] ? head_ratio : row_ratio;
      wire [23:0] digit_next;
      wire [47:0] digit_copies;

      genvar digit;
      for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
        wire [1:0] value = ratio_next[2*digit +: 2];

        assign digit_next[digit] = (value == 2'd1);
        assign digit_next[8 + digit] = (value == 2'd2);
        assign digit_next[16 + digit] = (value == 2'd3);
      end

      genvar copy;
      for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
        wire digit_clk;

        rc_clock_gate u_digit_gate (
          .clk       (region_clk),
          .enable    (digit_load | rst),
          .scan_en   (scan_en),
          .gated_clk (digit_clk)
        );

        reg [23:0] selects;

        always @(posedge digit_clk) begin
          selects <= digit_next;
        end

        assign digit_copies[copy*24 +: 24] = selects;
      end

      // PARTIAL PRODUCTS
      // E * R + 0x2000 stays below 2^48. One row per digit, and the
      // rounding constant as a ninth row.
      wire [47:0] row0 = {14'd0, digit_row(operand, triple, digit_copies, 0)};
      wire [47:0] row1 = {12'd0, digit_row(operand, triple, digit_copies, 1), 2'd0};
      wire [47:0] row2 = {10'd0, digit_row(operand, triple, digit_copies, 2), 4'd0};
      wire [47:0] row3 = {8'd0, digit_row(operand, triple, digit_copies, 3), 6'd0};
      wire [47:0] row4 = {6'd0, digit_row(operand, triple, digit_copies, 4), 8'd0};
      wire [47:0] row5 = {4'd0, digit_row(operand, triple, digit_copies, 5), 10'd0};
      wire [47:0] row6 = {2'd0, digit_row(operand, triple, digit_copies, 6), 12'd0};
      wire [47:0] row7 = {digit_row(operand, triple, digit_copies, 7), 14'd0};
      wire [47:0] row8 = 48'h2000;

      // REDUCTION TREE
      // Nine rows reduce to three through three levels of carry-save adders
      wire [47:0] sum1a = csa_sum(row0, row1, row2);
      wire [47:0] carry1a = csa_carry(row0, row1, row2);
      wire [47:0] sum1b = csa_sum(row3, row4, row5);
      wire [47:0] carry1b = csa_carry(row3, row4, row5);
      wire [47:0] sum1c = csa_sum(row6, row7, row8);
      wire [47:0] carry1c = csa_carry(row6, row7, row8);

      wire [47:0] sum2a = csa_sum(sum1a, carry1a, sum1b);
      wire [47:0] carry2a = csa_carry(sum1a, carry1a, sum1b);
      wire [47:0] sum2b = csa_sum(carry1b, sum1c, carry1c);
      /* verilator lint_off UNUSEDSIGNAL */
      wire [47:0] carry2b = csa_carry(carry1b, sum1c, carry1c);
      /* verilator lint_on UNUSEDSIGNAL */

      wire [47:0] sum3 = csa_sum(sum2a, carry2a, sum2b);
      /* verilator lint_off UNUSEDSIGNAL */
      wire [47:0] carry3 = csa_carry(sum2a, carry2a, sum2b);
      /* verilator lint_on UNUSEDSIGNAL */

      // TREE STAGE
      wire sum_clk;
      wire carry_clk;
      wire rest_clk;

      rc_clock_gate u_sum_gate (
        .clk       (region_clk),
        .enable    (own_tree | rst),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
      );

      rc_clock_gate u_carry_gate (
        .clk       (region_clk),
        .enable    (own_tree | rst),
        .scan_en   (scan_en),
        .gated_clk (carry_clk)
      );

      rc_clock_gate u_rest_gate (
        .clk       (region_clk),
        .enable    (own_tree | rst),
        .scan_en   (scan_en),
        .gated_clk (rest_clk)
      );

      reg [47:0] tree_sum;
      reg [47:1] tree_carry;    // bit 0 of a carry row is always 0
      reg [47:1] tree_rest;

      always @(posedge sum_clk) begin
        tree_sum <= sum3;
      end

      always @(posedge carry_clk) begin
        tree_carry <= carry3[47:1];
      end

      always @(posedge rest_clk) begin
        tree_rest <= carry2b[47:1];
      end

      // FINAL ADD
      // C = (E * R + 0x2000) >> 14
      wire [47:0] sum4 = csa_sum(tree_sum, {tree_carry, 1'b0}, {tree_rest, 1'b0});
      /* verilator lint_off UNUSEDSIGNAL */
      wire [47:0] carry4 = csa_carry(tree_sum, {tree_carry, 1'b0}, {tree_rest, 1'b0});
      wire [47:0] product = sum4 + carry4;
      /* verilator lint_on UNUSEDSIGNAL */

      wire corrected_clk;

      rc_clock_gate u_corrected_gate (
        .clk       (region_clk),
        .enable    (add | rst),
        .scan_en   (scan_en),
        .gated_clk (corrected_clk)
      );

      reg [33:0] corrected;

      always @(posedge corrected_clk) begin
        corrected <= product[47:14];
      end

      // SCORES
      // over = C > headroom, error = |C - demand|
      wire        over = $signed({2'b00, corrected}) > $signed({{2{headroom[33]}}, headroom});
      wire [34:0] rise = {1'b0, corrected} - {2'b00, demand};
      wire [33:0] fall = {1'b0, demand} - corrected;
      wire [33:0] error = rise[34] ? fall : rise[33:0];

      // A padding lane of an odd lane count gets the largest key
      wire pad = (side == 1) & (LANES % 2 == 1) & phase[SCORE + PAIRS - 1];

      wire key_clk;
      wire key_corrected_clk;

      rc_clock_gate u_key_gate (
        .clk       (region_clk),
        .enable    (score | rst),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
      );

      rc_clock_gate u_key_corrected_gate (
        .clk       (region_clk),
        .enable    (score | rst),
        .scan_en   (scan_en),
        .gated_clk (key_corrected_clk)
      );

      reg [34:0] key;
      reg [33:0] key_corrected;

      always @(posedge key_clk) begin
        key <= pad ? {35{1'b1}} : {over, error};
      end

      always @(posedge key_corrected_clk) begin
        key_corrected <= corrected;
      end

      assign side_key[side*35 +: 35] = key;
      assign side_key_corrected[side*34 +: 34] = key_corrected;

      if (side == 0) begin : g_recomputed
        assign recomputed = product[47:14];
      end else begin : g_push_ratio
        // The table keeps the ratio itself, rebuilt from the digit selects
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_ratio_bits
          assign push_ratio[2*digit] = digit_copies[digit] | digit_copies[16 + digit];
          assign push_ratio[2*digit + 1] = digit_copies[8 + digit] | digit_copies[16 + digit];
        end
      end
    end
  endgenerate

  // LANE CHOICE
  // Keys arrive lane pair by lane pair in rising lane order. A later lane
  // wins an equal key, so ties go to the higher QP.
  wire [34:0] key_even = side_key[34:0];
  wire [34:0] key_odd = side_key[69:35];

  reg  [1:0] pick_pair;

  integer pair_index;

  always @(*) begin
    pick_pair = 2'd0;
    for (pair_index = 1; pair_index < PAIRS; pair_index = pair_index + 1)
      if (phase[PICK + pair_index])
        pick_pair = pair_index[1:0];
  end

  reg  [34:0] best_key;
  reg  [33:0] best_corrected;
  reg  [2:0]  best_index;

  wire        odd_wins = (key_odd <= key_even);
  wire        odd_beats_best = (key_odd <= best_key);
  wire        even_beats_best = (key_even <= best_key);
  wire [34:0] pair_key = odd_wins ? key_odd : key_even;
  wire [33:0] pair_corrected = odd_wins ? side_key_corrected[67:34] : side_key_corrected[33:0];
  wire        pair_wins = phase[PICK] | (odd_wins ? odd_beats_best : even_beats_best);

  wire best_clk;
  wire chosen_clk;

  rc_clock_gate u_best_gate (
    .clk       (region_clk),
    .enable    (pick | rst),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  rc_clock_gate u_chosen_gate (
    .clk       (region_clk),
    .enable    (pick | rst),
    .scan_en   (scan_en),
    .gated_clk (chosen_clk)
  );

  // The compare selects data rather than a clock-gate enable, which would
  // need the result earlier in the cycle
  always @(posedge best_clk) begin
    if (rst)
      best_key <= 35'd0;
    else if (pair_wins)
      best_key <= pair_key;
  end

  always @(posedge chosen_clk) begin
    if (rst) begin
      best_corrected <= 34'd0;
      best_index <= 3'd0;
    end else if (pair_wins) begin
      best_corrected <= pair_corrected;
      best_index <= {pick_pair, odd_wins};
    end
  end

  // DECISION
  wire [5:0]  chosen_qp = held_qp[best_index*6 +: 6];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0]  chosen_offset = chosen_qp - snap_base_qp;   // within -4..+4
  /* verilator lint_on UNUSEDSIGNAL */
  wire [19:0] estimate_bits = (best_corrected[33:24] != 10'd0) ? 20'hFFFFF : best_corrected[23:4];

  wire decision_clk;

  rc_clock_gate u_decision_gate (
    .clk       (region_clk),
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

  // On the root clock, so that m_dec_valid clears at the first edge in
  // reset, before the region's enable flop has opened its gate.
  always @(posedge clk) begin
    if (rst)
      dec_valid_q <= 1'b0;
    else
      dec_valid_q <= decide | (dec_valid_q & ~m_dec_ready);
  end

  // OUTSTANDING TABLE WRITE
  // Entries are pushed the cycle after the decision handshake. They load
  // the push bus during reset, which is zero by then, because its sources
  // reset in the first cycle.
  wire [9:0]  push_tag = dec_data_q[39:30];
  wire [31:0] push_estimate = slot_estimate[best_index*32 +: 32];
  wire [DEPTH-1:0] push_select;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire load = push & (write_pointer == entry);

      assign push_select[entry] = load;

      wire tag_clk;
      wire estimate_clk;

      rc_clock_gate u_tag_gate (
        .clk       (region_clk),
        .enable    (load | rst),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      rc_clock_gate u_estimate_gate (
        .clk       (region_clk),
        .enable    (load | rst),
        .scan_en   (scan_en),
        .gated_clk (estimate_clk)
      );

      reg [9:0]  tag;
      reg [15:0] ratio;
      reg [31:0] estimate;

      always @(posedge tag_clk) begin
        tag <= push_tag;
        ratio <= push_ratio;
      end

      always @(posedge estimate_clk) begin
        estimate <= push_estimate;
      end

      assign entry_tag[entry*10 +: 10] = tag;
      assign entry_ratio[entry*16 +: 16] = ratio;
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
    .clk       (region_clk),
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

  // HEAD ESTIMATE
  // A push into an empty table brings its corrected estimate along. After
  // a pop that leaves entries, the count port waits for the recomputed one.
  wire table_after_pop_empty = (table_count == 6'd0) | ((table_count == 6'd1) & pop);
  wire push_to_head = push & table_after_pop_empty;

  wire head_clk;

  rc_clock_gate u_head_gate (
    .clk       (region_clk),
    .enable    (push_to_head | recompute_add | rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk) begin
    if (rst)
      head_corrected <= 34'd0;
    else
      head_corrected <= recompute_add ? recomputed : best_corrected;
  end

  always @(posedge region_clk) begin
    if (rst)
      head_known <= 1'b0;
    else if (push_to_head | recompute_add)
      head_known <= 1'b1;
    else if (pop)
      head_known <= 1'b0;
  end

  // HEAD ENTRY
  // The copy is made before the count port can take the next count, so
  // only these registers see the read multiplexer of the table.
  wire head_entry_clk;
  wire head_estimate_clk;

  rc_clock_gate u_head_entry_gate (
    .clk       (region_clk),
    .enable    (push_to_head | head_reload | rst),
    .scan_en   (scan_en),
    .gated_clk (head_entry_clk)
  );

  rc_clock_gate u_head_estimate_gate (
    .clk       (region_clk),
    .enable    (push_to_head | head_reload | rst),
    .scan_en   (scan_en),
    .gated_clk (head_estimate_clk)
  );

  always @(posedge head_entry_clk) begin
    if (rst) begin
      head_tag <= 10'd0;
      head_ratio <= 16'd0;
    end else if (push_to_head) begin
      head_tag <= push_tag;
      head_ratio <= push_ratio;
    end else begin
      head_tag <= entry_tag[read_pointer*10 +: 10];
      head_ratio <= entry_ratio[read_pointer*16 +: 16];
    end
  end

  always @(posedge head_estimate_clk) begin
    if (rst)
      head_estimate <= 32'd0;
    else if (push_to_head)
      head_estimate <= push_estimate;
    else
      head_estimate <= entry_estimate[read_pointer*32 +: 32];
  end

  always @(posedge region_clk) begin
    if (rst)
      head_reload <= 1'b0;
    else
      head_reload <= pop;
  end

  // COUNT HOLDING REGISTER
  // Root clock. The count stays here until the controller has finished with
  // it, so s_bits_ready keeps the timing of the booking. A transfer at the pin
  // opens the region at once, and the count is matched in the next cycle.
  reg        bits_ready_q;
  reg        bits_valid_q;
  reg [31:0] bits_data_q;

  wire bits_take = s_bits_valid & bits_ready_q;
  wire count_release;
  wire bits_valid_next = (bits_valid_q & ~count_release) | bits_take;

  always @(posedge clk) begin
    if (rst) begin
      bits_ready_q <= 1'b0;
      bits_valid_q <= 1'b0;
    end else begin
      bits_ready_q <= ~bits_valid_next;
      bits_valid_q <= bits_valid_next;
    end
  end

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

  // COUNT PORT
  reg head_started;
  reg delta_stage;
  reg count_book;
  reg divide_stage;

  wire head_stage = bits_valid_q & ~head_started & region_enabled;

  // HEAD MATCH
  wire head_excluded = excluded[read_pointer] | switch_hit[read_pointer];
  wire head_match = head_stage & (table_count != 6'd0) & (bits_data_q[31:22] == head_tag);
  wire head_miss = head_stage & ~head_match;

  assign pop = head_match;

  always @(posedge region_clk) begin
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
  // The count's fullness term, (count << 4) - C, is formed beside the
  // match, so the fullness update follows in two more cycles
  wire booking_clk;
  wire book_estimate_clk;
  wire count_delta_clk;

  rc_clock_gate u_booking_gate (
    .clk       (region_clk),
    .enable    (head_stage | rst),
    .scan_en   (scan_en),
    .gated_clk (booking_clk)
  );

  rc_clock_gate u_book_estimate_gate (
    .clk       (region_clk),
    .enable    (head_stage | rst),
    .scan_en   (scan_en),
    .gated_clk (book_estimate_clk)
  );

  rc_clock_gate u_count_delta_gate (
    .clk       (region_clk),
    .enable    (head_stage | rst),
    .scan_en   (scan_en),
    .gated_clk (count_delta_clk)
  );

  reg [21:0] book_count;
  reg [31:0] book_estimate;
  reg [34:0] count_delta;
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

  always @(posedge book_estimate_clk) begin
    if (rst)
      book_estimate <= 32'd0;
    else
      book_estimate <= head_estimate;
  end

  always @(posedge count_delta_clk) begin
    if (rst)
      count_delta <= 35'd0;
    else
      count_delta <= {9'd0, bits_data_q[21:0], 4'd0} - {1'b0, head_corrected};
  end

  // The entry in booking is excluded by a frame switch like a table entry
  wire book_hit = mark_all | (mark_parity & (book_parity == parity));
  wire book_skip = book_excluded | book_hit;

  always @(posedge region_clk) begin
    if (rst)
      book_excluded <= 1'b0;
    else if (head_match)
      book_excluded <= head_excluded;
    else if (book_hit)
      book_excluded <= 1'b1;
  end

  wire start_divide = delta_stage & ~book_skip;
  wire write_history = divide_stage & div_done & ~book_skip;
  wire head_waiting = head_pending & ~recompute_add;
  wire bits_busy = head_match | start_divide | (divide_stage & ~div_done) | head_waiting;
  wire count_active = head_stage | head_started;

  // The holding register is emptied in the cycle in which the count port
  // would have become ready
  assign count_release = count_active & ~bits_busy & region_enabled;

  reg [7:0] dropped_q;

  always @(posedge region_clk) begin
    if (rst) begin
      head_started <= 1'b0;
      delta_stage <= 1'b0;
      count_book <= 1'b0;
      divide_stage <= 1'b0;
      dropped_q <= 8'd0;
    end else begin
      head_started <= count_active & ~count_release;
      delta_stage <= head_match;
      count_book <= delta_stage;
      divide_stage <= start_divide | (divide_stage & ~div_done);
      if (head_miss & (dropped_q != 8'hFF))
        dropped_q <= dropped_q + 8'd1;
    end
  end

  // FULLNESS
  // The decision and count terms that are due are added one cycle ahead, so
  // that two updates in one cycle are clamped once. The decision term is
  // C - T16, taken as C + ~T16 with the missing 1 in bit 0 of the carry row.
  wire [47:0] decision_corrected = decide ? {14'd0, best_corrected} : 48'd0;
  wire [47:0] decision_target = decide ? ~{21'd0, snap_target16} : 48'd0;
  wire [47:0] count_term = delta_stage ? {{13{count_delta[34]}}, count_delta} : 48'd0;

  wire [47:0] change_sum = csa_sum(decision_corrected, decision_target, count_term);
  wire [47:0] change_carry = csa_carry(decision_corrected, decision_target, count_term) | {47'd0, decide};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [47:0] change_next = change_sum + change_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  wire change_clk;

  rc_clock_gate u_change_gate (
    .clk       (region_clk),
    .enable    (decide | delta_stage | rst),
    .scan_en   (scan_en),
    .gated_clk (change_clk)
  );

  reg [36:0] change;

  always @(posedge change_clk) begin
    if (rst)
      change <= 37'd0;
    else
      change <= change_next[36:0];
  end

  // F + change gives the lower clamp by its sign, and F + change - B16 - 1
  // the upper clamp, both with B16 as it stands in the update cycle
  wire [47:0] fullness_row = {16'd0, fullness_q};
  wire [47:0] change_row = {{11{change[36]}}, change};
  wire [47:0] buffer_row = ~{16'd0, buffer16};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [47:0] fullness_sum = fullness_row + change_row;
  wire [47:0] excess_sum = csa_sum(fullness_row, change_row, buffer_row);
  wire [47:0] excess_carry = csa_carry(fullness_row, change_row, buffer_row);
  wire [47:0] fullness_excess = excess_sum + excess_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        fullness_low = fullness_sum[36];
  wire        fullness_high = ~fullness_low & ~fullness_excess[36];
  wire        fullness_update = decision_book | count_book;

  wire fullness_clk;

  rc_clock_gate u_fullness_gate (
    .clk       (region_clk),
    .enable    (fullness_update | rst),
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

  // REGION OPEN
  // Every busy state, every level that starts one, and a count that is
  // offered or held. last_row and room_q need no term: they follow
  // registers that have one, so they settle at an edge that is clocked
  // anyway, and nothing else here depends on them then. The count term is
  // the pin's valid rather than the transfer, because the transfer's logic
  // made this the slowest path of the block.
  assign region_open = s_bits_valid | bits_valid_q | frame_start | frame_switch | lane_sum_valid | lane_valid_q |
                       take | taken | (|phase) | dec_valid_q | accept_q | head_pending | head_reload |
                       recompute_issue | recompute_tree | recompute_add | delta_stage | count_book |
                       divide_stage;

  // RATIO FLOOR
  // A quotient below 0x1000 is written as 0x1000, so that the next frame
  // never scales the row's estimates by less than a quarter.
  wire        ratio_low = (div_ratio[15:12] == 4'd0);
  wire [15:0] floored_ratio = ratio_low ? 16'h1000 : div_ratio;

  // OUTPUTS
  assign lane_sum_taken = taken_toggle;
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
  assign hist_wr_ratio = floored_ratio;

endmodule
