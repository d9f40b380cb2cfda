// Frame command port, pending command and the active frame parameters.
module rc_frame_cmd (
  input         clk,
  input         region_clk,     // control region
  input         region_enabled,
  output        region_open,
  input         rst,
  input         scan_en,
  input         s_cmd_valid,
  output        s_cmd_ready,
  input  [47:0] s_cmd_data,
  input         config_valid,
  input         frame_begin,    // the ingest takes a frame's first beat in this cycle
  input         frame_request,  // toggle from the ingest
  output        frame_start,
  output        cmd_pending,
  output [6:0]  width_m1_pending,
  output [9:0]  height8_m1_pending,
  output [5:0]  base_qp,
  output [22:0] row_target,
  output [8:0]  rows,
  output [22:0] last_row_target,
  output        epoch,
  output        parity,
  output        hist_clear,
  output [15:0] frame_count
);

  // FRAME START
  // The ingest toggles its request in another clock region, and the start is
  // acknowledged here at an edge that reaches this region.
  reg frame_ack;

  assign frame_start = (frame_request ^ frame_ack) & region_enabled;

  always @(posedge region_clk) begin
    if (rst)
      frame_ack <= 1'b0;
    else
      frame_ack <= frame_ack ^ frame_start;
  end

  // COMMAND PORT
  // Root clock. The holding register doubles as the one-deep pending command,
  // so only the frame start empties it.
  reg        ready_q;
  reg        pending_valid;
  reg [47:0] pending;

  wire command_taken = s_cmd_valid & ready_q;
  wire pending_kept = pending_valid & ~frame_start;

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      ready_q <= config_valid & ~command_taken & ~pending_kept;
      pending_valid <= command_taken | pending_kept;
    end
  end

  wire pending_clk;

  rc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (command_taken | rst),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (rst)
      pending <= 48'd0;
    else
      pending <= s_cmd_data;
  end

  // PENDING FIELDS
  wire [22:0] next_row_target = pending[22:0];
  wire [9:0]  next_height8_m1 = pending[32:23];
  wire [6:0]  next_width_m1 = pending[39:33];
  wire [5:0]  next_base_qp = pending[45:40];
  wire        next_hist_reset = pending[46];
  wire        next_epoch = pending[47];

  wire [5:0]  next_qp_clipped = (next_base_qp > 6'd51) ? 6'd51 : next_base_qp;
  wire [8:0]  next_rows = {1'b0, next_height8_m1[9:2]} + 9'd1;

  // The last row holds k quarter rows, k = height8_m1[1:0] + 1
  // (row_target * k) >> 2 for k = 1, 2, 3 and 4, with 3/4 taken as
  // row_target minus the rounded-up quarter
  wire [22:0] target_quarter_up = {2'b00, next_row_target[22:2]} + {22'd0, |next_row_target[1:0]};
  wire [22:0] target_three = next_row_target - target_quarter_up;
  reg  [22:0] last_target_next;

  always @(*) begin
    case (next_height8_m1[1:0])
      2'd0: last_target_next = {2'b00, next_row_target[22:2]};
      2'd1: last_target_next = {1'b0, next_row_target[22:1]};
      2'd2: last_target_next = target_three;
      default: last_target_next = next_row_target;
    endcase
  end

  // ACTIVE SET
  reg [5:0]  base_qp_q;
  reg [22:0] row_target_q;
  reg [9:0]  height8_m1_q;
  reg [6:0]  width_m1_q;
  reg [8:0]  rows_q;
  reg [22:0] last_row_target_q;
  reg        epoch_q;
  reg        parity_q;
  reg        first_frame;
  reg [15:0] frame_count_q;

  wire active_clk;
  wire derived_clk;

  rc_clock_gate u_active_gate (
    .clk       (region_clk),
    .enable    (frame_start | rst),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  rc_clock_gate u_derived_gate (
    .clk       (region_clk),
    .enable    (frame_start | rst),
    .scan_en   (scan_en),
    .gated_clk (derived_clk)
  );

  always @(posedge active_clk) begin
    if (rst) begin
      base_qp_q <= 6'd0;
      row_target_q <= 23'd0;
      height8_m1_q <= 10'd0;
      width_m1_q <= 7'd0;
      epoch_q <= 1'b0;
    end else begin
      base_qp_q <= next_qp_clipped;
      row_target_q <= next_row_target;
      height8_m1_q <= next_height8_m1;
      width_m1_q <= next_width_m1;
      epoch_q <= next_epoch;
    end
  end

  // Parity resets to 1, so the first frame after a reset gets parity 0
  always @(posedge derived_clk) begin
    if (rst) begin
      rows_q <= 9'd0;
      last_row_target_q <= 23'd0;
      parity_q <= 1'b1;
      first_frame <= 1'b1;
      frame_count_q <= 16'd0;
    end else begin
      rows_q <= next_rows;
      last_row_target_q <= last_target_next;
      parity_q <= ~parity_q;
      first_frame <= 1'b0;
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // HISTORY CLEAR PULSE
  wire size_changed = (next_width_m1 != width_m1_q) | (next_height8_m1 != height8_m1_q);

  reg hist_clear_q;

  always @(posedge region_clk) begin
    if (rst)
      hist_clear_q <= 1'b0;
    else
      hist_clear_q <= frame_start & (next_hist_reset | size_changed | first_frame);
  end

  // OUTPUTS
  assign region_open = frame_begin | (frame_request ^ frame_ack) | hist_clear_q;
  assign s_cmd_ready = ready_q;
  assign cmd_pending = pending_valid;
  assign width_m1_pending = next_width_m1;
  assign height8_m1_pending = next_height8_m1;
  assign base_qp = base_qp_q;
  assign row_target = row_target_q;
  assign rows = rows_q;
  assign last_row_target = last_row_target_q;
  assign epoch = epoch_q;
  assign parity = parity_q;
  assign hist_clear = hist_clear_q;
  assign frame_count = frame_count_q;

endmodule
