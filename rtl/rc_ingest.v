// Coefficient stream ingest: CTU buffer writes, block descriptors and input flow control.
module rc_ingest (
  input         clk,
  input         region_clk,           // ingest region, see rc_region_gate
  input         region_enabled,
  output        region_open,
  input         rst,
  input         scan_en,
  input         s_coef_tvalid,
  output        s_coef_tready,
  input  [31:0] s_coef_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]  s_coef_tuser,         // block_first and the reserved bits are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input         s_coef_tlast,
  input         cmd_pending,
  input  [6:0]  width_m1_pending,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [9:0]  height8_m1_pending,   // only the row count is needed
  /* verilator lint_on UNUSEDSIGNAL */
  input         frame_done,
  output        frame_begin,          // the held first beat of a frame is taken
  output        frame_request,        // toggles at every frame_begin
  input         room,
  output        wr_en,
  output        wr_buffer,
  output        wr_bank,
  output [7:0]  wr_addr,
  output [63:0] wr_data,
  output        wr_next,              // a write to wr_next_buffer follows in the next cycle
  output        wr_next_buffer,
  output [11:0] queue_entry,          // array entry at read_pointer: {row_last, ctu_last, buffer, size[1:0], base[6:0]}
  output [6:0]  write_pointer,
  output [7:0]  pushed_work,          // units of 8 beats, wrapping
  output [1:0]  pushed_ctus,          // descriptors with ctu_last, wrapping
  output        row_last_ctu,
  input  [6:0]  read_pointer,
  input  [7:0]  popped_work,
  input  [10:0] reader_work,
  input  [1:0]  buffer_releases,      // toggles, one per buffer
  output [7:0]  discarded_beats
);

  // HOLDING REGISTER
  // Root clock. The beat register is the one that is processed. A beat that
  // arrives while it is blocked goes to the skid register, and tready stays
  // low while the skid register is full. Ready follows these two valid bits
  // alone, so a closed region never lets a beat be overwritten.
  reg        ready_reg;
  reg        beat_valid;
  reg        skid_valid;
  reg [37:0] beat_reg;                // {tlast, frame_first, comp, size, tdata}
  reg [37:0] skid_reg;

  wire [37:0] pin_beat = {s_coef_tlast, s_coef_tuser[5:1], s_coef_tdata};
  wire        accept = s_coef_tvalid & ready_reg;
  wire        consume;
  wire        beat_free = ~beat_valid | consume;
  wire        beat_load = beat_free & (skid_valid | accept);
  wire        skid_load = accept & ~beat_free;
  wire        beat_clk;
  wire        skid_clk;

  rc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load | rst),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  rc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge beat_clk) begin
    beat_reg <= skid_valid ? skid_reg : pin_beat;
  end

  always @(posedge skid_clk) begin
    skid_reg <= pin_beat;
  end

  wire skid_valid_next = skid_valid ? ~beat_free : skid_load;

  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      beat_valid <= ~beat_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      ready_reg <= ~skid_valid_next;
    end
  end

  wire [31:0] current_data = beat_reg[31:0];
  wire [1:0]  current_size = beat_reg[33:32];
  wire [1:0]  current_comp = beat_reg[35:34];
  wire        current_frame_first = beat_reg[36];
  wire        current_last = beat_reg[37];

  // BLOCK SIZE
  reg [7:0] count_mask;               // beat count bits 8:1 used by the size
  reg [6:0] block_pairs;              // row-pair words per bank, also reader cycles / 8

  always @(*) begin
    case (current_size)
      2'd0: begin
        count_mask = 8'h03;
        block_pairs = 7'd1;
      end
      2'd1: begin
        count_mask = 8'h0f;
        block_pairs = 7'd4;
      end
      2'd2: begin
        count_mask = 8'h3f;
        block_pairs = 7'd16;
      end
      default: begin
        count_mask = 8'hff;
        block_pairs = 7'd64;
      end
    endcase
  end

  // STREAM POSITION
  reg        in_frame;
  reg        ctu_open;                // the current CTU has its buffer
  reg        buffer_sel;              // buffer of the current or next CTU
  reg [1:0]  claim_toggle;
  reg [8:0]  beat_count;              // beat index in the block
  reg        block_last;              // the next beat taken ends the block
  reg [6:0]  block_base;              // row-pair word of the block's group 0
  reg [6:0]  ctu_column;
  reg [7:0]  ctu_row;
  reg [6:0]  width_m1;
  reg [7:0]  rows_m1;
  reg        drain;
  reg [6:0]  write_ptr;               // descriptor array, 7 bits against the reader's pointer
  reg [7:0]  pushed_work_reg;
  reg [1:0]  pushed_ctus_reg;

  wire next_last = ~block_last & ~beat_count[0] & (&(beat_count[8:1] | ~count_mask));
  wire row_end = (ctu_column == width_m1);
  wire array_full = (write_ptr[6] != read_pointer[6]) & (write_ptr[5:0] == read_pointer[5:0]);
  wire queue_room = ~array_full;
  wire [1:0] buffer_busy = claim_toggle ^ buffer_releases;
  wire buffer_free = ~buffer_busy[buffer_sel];
  wire start_ready = cmd_pending & frame_done & buffer_free;

  // TAKE OR DISCARD
  // Nothing is taken at an edge that does not reach the region
  wire can_take = in_frame ? ((ctu_open | buffer_free) & (queue_room | ~block_last) & ~drain) : (~current_frame_first | start_ready);
  assign consume = region_enabled & beat_valid & can_take;
  assign frame_begin = consume & ~in_frame & current_frame_first;
  wire discard = consume & ~in_frame & ~current_frame_first;
  wire take = consume & (in_frame | current_frame_first);
  wire claim = take & ~ctu_open;

  // An odd beat is never the first of a CTU or a frame, so only queue room and
  // the drain can hold it. Writes and pushes are decoded from that alone to
  // keep them off the frame-start logic, because the reader's read decision
  // depends on them.
  wire word_load = region_enabled & beat_valid & beat_count[0] & (queue_room | ~block_last) & ~drain;
  wire push = word_load & block_last;
  wire ctu_end = take & current_last;
  wire frame_end = ctu_end & row_end & (ctu_row == rows_m1);
  wire drain_point = push & (current_comp == 2'd1) & row_end;

  // POSITION UPDATE
  wire position_clk;

  rc_clock_gate u_position_gate (
    .clk       (region_clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always @(posedge position_clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      ctu_open <= 1'b0;
      buffer_sel <= 1'b0;
      beat_count <= 9'd0;
      block_last <= 1'b0;
      block_base <= 7'd0;
      ctu_column <= 7'd0;
      ctu_row <= 8'd0;
    end else begin
      if (frame_begin)
        in_frame <= 1'b1;
      else if (frame_end)
        in_frame <= 1'b0;

      if (block_last)
        beat_count <= 9'd0;
      else
        beat_count <= beat_count + 9'd1;
      block_last <= next_last;

      if (current_last)
        block_base <= 7'd0;
      else if (block_last)
        block_base <= block_base + block_pairs;

      if (current_last) begin
        ctu_open <= 1'b0;
        buffer_sel <= ~buffer_sel;
      end else begin
        ctu_open <= 1'b1;
      end

      if (current_last & row_end) begin
        ctu_column <= 7'd0;
        ctu_row <= (ctu_row == rows_m1) ? 8'd0 : ctu_row + 8'd1;
      end else if (current_last) begin
        ctu_column <= ctu_column + 7'd1;
      end
    end
  end

  // FRAME SIZE
  wire size_clk;

  rc_clock_gate u_size_gate (
    .clk       (region_clk),
    .enable    (frame_begin | rst),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  always @(posedge size_clk) begin
    if (rst) begin
      width_m1 <= 7'd0;
      rows_m1 <= 8'd0;
    end else begin
      width_m1 <= width_m1_pending;
      rows_m1 <= height8_m1_pending[9:2];
    end
  end

  // BUFFER OWNERSHIP
  // A buffer is claimed by the first beat of a CTU and released by the reader
  // when it has issued the last read of that CTU. Each side toggles its own
  // bit, and a buffer is busy while the two differ.
  always @(posedge region_clk) begin
    if (rst) begin
      claim_toggle <= 2'b00;
    end else begin
      claim_toggle[0] <= claim_toggle[0] ^ (claim & ~buffer_sel);
      claim_toggle[1] <= claim_toggle[1] ^ (claim & buffer_sel);
    end
  end

  // WORD ASSEMBLY
  // Two beats make one row of a 4x4 group. Row bit 0 selects the bank, and the
  // word address in the bank is 2 * (block_base + raster group index) + row
  // bit 1, so a group keeps rows 0 and 1 at its even address and rows 2 and 3
  // at its odd address. The even beat stays in low_half through the write
  // cycle, so only the odd beat is copied into the word register.
  reg [5:0] group_index;
  reg [1:0] group_row;

  always @(*) begin
    case (current_size)
      2'd0: begin
        group_index = 6'd0;
        group_row = beat_count[2:1];
      end
      2'd1: begin
        group_index = {4'd0, beat_count[4], beat_count[1]};
        group_row = beat_count[3:2];
      end
      2'd2: begin
        group_index = {2'd0, beat_count[6:5], beat_count[2:1]};
        group_row = beat_count[4:3];
      end
      default: begin
        group_index = {beat_count[8:6], beat_count[3:1]};
        group_row = beat_count[5:4];
      end
    endcase
  end

  wire [6:0] word_pair = block_base + {1'b0, group_index};
  wire       low_load = take & ~beat_count[0];
  wire       low_clk;
  wire       word_clk;

  reg [31:0] low_half;
  reg [31:0] word_high;
  reg [7:0]  word_addr;
  reg        word_bank;
  reg        word_buffer;
  reg        word_valid;

  rc_clock_gate u_low_gate (
    .clk       (region_clk),
    .enable    (low_load | rst),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  rc_clock_gate u_word_gate (
    .clk       (region_clk),
    .enable    (word_load | rst),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always @(posedge low_clk) begin
    low_half <= current_data;
  end

  always @(posedge word_clk) begin
    word_high <= current_data;
    word_addr <= {word_pair, group_row[1]};
    word_bank <= group_row[0];
    word_buffer <= buffer_sel;
  end

  always @(posedge region_clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= word_load;
  end

  // DESCRIPTOR ARRAY
  // The write side of the 65-entry queue: 64 array entries, each written once
  // per use. The reader keeps the read pointer and the head entry, so the
  // pointers are 7 bits wide and full or empty follow from their compare.
  wire [11:0]  entry_in = {current_last & row_end, current_last, buffer_sel, current_size, block_base};
  wire [767:0] entries;

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [11:0] entry_reg;

      rc_clock_gate u_gate (
        .clk       (region_clk),
        .enable    ((push & (write_ptr[5:0] == entry)) | rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_reg <= entry_in;
      end

      assign entries[entry * 12 +: 12] = entry_reg;
    end
  endgenerate

  wire queue_clk;

  rc_clock_gate u_queue_gate (
    .clk       (region_clk),
    .enable    (push | rst),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (rst) begin
      write_ptr <= 7'd0;
      pushed_work_reg <= 8'd0;
      pushed_ctus_reg <= 2'd0;
    end else begin
      write_ptr <= write_ptr + 7'd1;
      pushed_work_reg <= pushed_work_reg + {1'b0, block_pairs};
      pushed_ctus_reg <= pushed_ctus_reg + {1'b0, current_last};
    end
  end

  // Work of the blocks in the array, in units of 8 beats
  wire [7:0] queued_work = pushed_work_reg - popped_work;

  // ROW-END DRAIN
  // Unread beats are those taken at the pin whose pair has not left the
  // reader, so an idle reader's cycles from last write to first pair show up
  // in them. A pair leaves in the cycle of the compare, and with tready low no
  // beat enters, so the limit is one higher then. The stall is thus exactly
  // the excess over the limit, and a Cb block that ends within it costs none.
  // The drain stops the ingest, and the holding register then stops the pin.
  localparam [11:0] DRAIN_LIMIT = 12'd137;

  wire [11:0] backlog = {1'b0, queued_work, 3'd0} + {1'b0, reader_work};
  wire [11:0] held = {10'd0, beat_valid} + {10'd0, skid_valid};
  wire [11:0] unread = backlog + {3'd0, beat_count} + held;
  wire [11:0] unread_limit = ready_reg ? DRAIN_LIMIT : DRAIN_LIMIT + 12'd1;
  wire        drain_end = room & (unread <= unread_limit);
  wire        drain_next = (drain | drain_point) & ~drain_end;

  always @(posedge region_clk) begin
    if (rst)
      drain <= 1'b0;
    else
      drain <= drain_next;
  end

  // FRAME START
  // A toggle, so that the request stays visible until the control region
  // has seen it
  reg frame_toggle;

  always @(posedge region_clk) begin
    if (rst)
      frame_toggle <= 1'b0;
    else
      frame_toggle <= frame_toggle ^ frame_begin;
  end

  // DISCARD COUNTER
  reg [7:0] discard_count;
  wire      discard_clk;

  rc_clock_gate u_discard_gate (
    .clk       (region_clk),
    .enable    (discard | rst),
    .scan_en   (scan_en),
    .gated_clk (discard_clk)
  );

  always @(posedge discard_clk) begin
    if (rst)
      discard_count <= 8'd0;
    else if (discard_count != 8'hff)
      discard_count <= discard_count + 8'd1;
  end

  // REGION OPEN
  // A transfer at the pin opens the region at once, so the beat is taken in
  // the next cycle as before. A drain that can end is the only change of
  // state that needs no beat.
  assign region_open = accept | beat_valid | word_valid | (drain & drain_end);

  // OUTPUTS
  assign s_coef_tready = ready_reg;
  assign frame_request = frame_toggle;
  assign wr_en = word_valid;
  assign wr_buffer = word_buffer;
  assign wr_bank = word_bank;
  assign wr_addr = word_addr;
  assign wr_data = {word_high, low_half};
  assign wr_next = word_load;
  assign wr_next_buffer = buffer_sel;
  assign queue_entry = entries[read_pointer[5:0] * 12 +: 12];
  assign write_pointer = write_ptr;
  assign pushed_work = pushed_work_reg;
  assign pushed_ctus = pushed_ctus_reg;
  assign row_last_ctu = in_frame & row_end;
  assign discarded_beats = discard_count;

endmodule
