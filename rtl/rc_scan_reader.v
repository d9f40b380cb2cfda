// Reads finished transform blocks back in reverse diagonal scan, two coefficients a cycle.
module rc_scan_reader (
  input          clk,           // lanes region
  input          rst,
  input          scan_en,
  output         region_open,
  input  [11:0]  queue_entry,   // array entry at read_pointer
  input  [6:0]   write_pointer,
  input  [7:0]   pushed_work,
  input  [1:0]   pushed_ctus,
  input          row_last_ctu,
  output [6:0]   read_pointer,
  output [7:0]   popped_work,
  input          wr_next,
  input          wr_next_buffer,
  output         rd_en_a,
  output         rd_en_b,
  output [7:0]   rd_addr,
  input  [127:0] rd_data_a,
  input  [127:0] rd_data_b,
  output [10:0]  reader_work,
  output [1:0]   buffer_releases,
  output         pair_valid,
  output [70:0]  pair           // bits 70:63 are spare and read as 0
);

  // BURST START
  // Blocks are read in bursts to keep the region closed between them: at
  // 384 queued beats, when a finished CTU waits, or in the row's last CTU,
  // where the drain needs every block read at once. A burst runs until the
  // head and the array are both empty.
  localparam [7:0] BURST_WORK = 8'd48;   // units of 8 beats

  reg        reading;           // a burst is in progress
  reg        head_valid;
  reg [11:0] head;
  reg [6:0]  read_ptr;
  reg [7:0]  popped_work_reg;   // units of 8 beats, wrapping
  reg [1:0]  popped_ctus;

  wire [7:0] queued_work = pushed_work - popped_work_reg;
  wire       array_empty = (write_pointer == read_ptr);
  wire       ctu_waiting = (pushed_ctus != popped_ctus);
  wire       burst = ~array_empty & ((queued_work >= BURST_WORK) | ctu_waiting | row_last_ctu);

  // DESCRIPTOR FIELDS
  wire       desc_valid = head_valid;
  wire       desc_row_last = head[11];
  wire       desc_ctu_last = head[10];
  wire       desc_buffer = head[9];
  wire [1:0] desc_size = head[8:7];
  wire [6:0] desc_base = head[6:0];

  // STATE
  reg        fetch_valid;       // a block is open for reading
  reg [1:0]  fetch_phase;       // 0 no read of the group yet, 1 rows 2 and 3 read, 2 both reads
  reg        fetch_buffer;
  reg        fetch_row_last;
  reg        fetch_ctu_last;
  reg        fetch_first;       // the group is the block's first in reverse scan
  reg [1:0]  fetch_size;
  reg [6:0]  fetch_base;
  reg [2:0]  fetch_x;
  reg [2:0]  fetch_y;

  reg        read_a;
  reg        read_b;
  reg        read_upper;        // the read fetches rows 2 and 3
  reg [7:0]  read_addr;

  reg        out_active;
  reg [2:0]  out_pair;
  reg [2:0]  out_x;
  reg [2:0]  out_y;
  reg [1:0]  out_size;
  reg        out_first;
  reg        out_last;
  reg        out_row_last;

  // GROUP GEOMETRY
  function [2:0] corner;
    input [1:0] size;
    begin
      case (size)
        2'd0: corner = 3'd0;
        2'd1: corner = 3'd1;
        2'd2: corner = 3'd3;
        default: corner = 3'd7;
      endcase
    end
  endfunction

  function [5:0] raster_index;
    input [1:0] size;
    input [2:0] x;
    input [2:0] y;
    begin
      case (size)
        2'd0: raster_index = 6'd0;
        2'd1: raster_index = {4'd0, y[0], x[0]};
        2'd2: raster_index = {2'd0, y[1:0], x[1:0]};
        default: raster_index = {y, x};
      endcase
    end
  endfunction

  function [9:0] block_work;
    input [1:0] size;
    begin
      case (size)
        2'd0: block_work = 10'd8;
        2'd1: block_work = 10'd32;
        2'd2: block_work = 10'd128;
        default: block_work = 10'd512;
      endcase
    end
  endfunction

  // READ SCHEDULE
  // Rows 2 and 3 are read first because the first pair needs only them. The
  // first read may go out from pair 3 of the group on show and the second from
  // pair 5, so their data never lands on rows that are still being sent. A write
  // to the same buffer takes the slot, and writes come at most every other cycle.
  wire early_ok = ~out_active | (out_pair >= 3'd2);
  wire late_ok = ~out_active | (out_pair >= 3'd4);
  wire new_block = ~fetch_valid;
  wire issue_buffer = new_block ? desc_buffer : fetch_buffer;
  wire conflict = wr_next & (wr_next_buffer == issue_buffer);
  wire issue_first = (fetch_phase == 2'd0) & (fetch_valid | desc_valid) & early_ok & ~conflict;
  wire issue_second = (fetch_phase == 2'd1) & late_ok & ~conflict;
  wire issue = issue_first | issue_second;
  wire pop = new_block & issue_first;

  wire [1:0] first_size = new_block ? desc_size : fetch_size;
  wire [6:0] first_base = new_block ? desc_base : fetch_base;
  wire [2:0] first_x = new_block ? corner(desc_size) : fetch_x;
  wire [2:0] first_y = new_block ? corner(desc_size) : fetch_y;
  wire [6:0] first_pair = first_base + {1'b0, raster_index(first_size, first_x, first_y)};

  // READ DATA TRACKING
  reg pipe1_valid;
  reg pipe1_upper;
  reg pipe1_buffer;
  reg pipe2_valid;
  reg pipe2_upper;
  reg data_buffer;              // buffer whose read register holds the latest data
  reg upper_wait;               // rows 2 and 3 wait in the read register
  reg upper_ready;              // rows 2 and 3 of the next group are in the group register

  wire second_now = (read_a | read_b) & ~read_upper;
  wire upper_avail = (pipe2_valid & pipe2_upper) | upper_wait;
  wire upper_load = upper_avail & (~out_active | (out_pair >= 3'd6));
  wire lower_load = pipe2_valid & ~pipe2_upper;

  // GROUP START
  // A group goes on show once rows 2 and 3 are in place and its second read
  // was issued at least two cycles before, so rows 0 and 1 arrive by pair 1.
  wire fetch_last_group = (fetch_x == 3'd0) & (fetch_y == 3'd0);
  wire start = (fetch_phase == 2'd2) & ~second_now & (upper_ready | upper_load) & (~out_active | (out_pair == 3'd7));

  // NEXT GROUP IN REVERSE DIAGONAL ORDER
  wire [2:0] fetch_corner = corner(fetch_size);
  wire       along = (fetch_x != 3'd0) & (fetch_y != fetch_corner);
  wire [3:0] diagonal = {1'b0, fetch_x} + {1'b0, fetch_y} - 4'd1;
  wire [2:0] diagonal_x = (diagonal > {1'b0, fetch_corner}) ? fetch_corner : diagonal[2:0];
  wire [2:0] diagonal_y = diagonal[2:0] - diagonal_x;
  wire [2:0] next_x = along ? fetch_x - 3'd1 : diagonal_x;
  wire [2:0] next_y = along ? fetch_y + 3'd1 : diagonal_y;

  // FETCH REGISTERS
  wire fetch_clk;

  rc_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (pop | start | rst),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always @(posedge fetch_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_buffer <= 1'b0;
      fetch_row_last <= 1'b0;
      fetch_ctu_last <= 1'b0;
      fetch_first <= 1'b0;
      fetch_size <= 2'd0;
      fetch_base <= 7'd0;
      fetch_x <= 3'd0;
      fetch_y <= 3'd0;
    end else if (pop) begin
      fetch_valid <= 1'b1;
      fetch_buffer <= desc_buffer;
      fetch_row_last <= desc_row_last;
      fetch_ctu_last <= desc_ctu_last;
      fetch_first <= 1'b1;
      fetch_size <= desc_size;
      fetch_base <= desc_base;
      fetch_x <= corner(desc_size);
      fetch_y <= corner(desc_size);
    end else begin
      fetch_valid <= ~fetch_last_group;
      fetch_first <= 1'b0;
      fetch_x <= next_x;
      fetch_y <= next_y;
    end
  end

  // READ REGISTERS
  wire read_clk;

  rc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue | start | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    if (rst) begin
      fetch_phase <= 2'd0;
      read_upper <= 1'b0;
      read_addr <= 8'd0;
    end else if (issue_first) begin
      fetch_phase <= 2'd1;
      read_upper <= 1'b1;
      read_addr <= {first_pair, 1'b1};
    end else if (issue_second) begin
      fetch_phase <= 2'd2;
      read_upper <= 1'b0;
      read_addr <= {read_addr[7:1], 1'b0};
    end else begin
      fetch_phase <= 2'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
    end else begin
      read_a <= issue & ~issue_buffer;
      read_b <= issue & issue_buffer;
    end
  end

  // READ PIPE
  wire pipe_clk;

  rc_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (read_a | read_b | pipe1_valid | pipe2_valid | upper_wait | start | rst),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always @(posedge pipe_clk) begin
    if (rst) begin
      pipe1_valid <= 1'b0;
      pipe1_upper <= 1'b0;
      pipe1_buffer <= 1'b0;
      pipe2_valid <= 1'b0;
      pipe2_upper <= 1'b0;
      data_buffer <= 1'b0;
      upper_wait <= 1'b0;
      upper_ready <= 1'b0;
    end else begin
      pipe1_valid <= read_a | read_b;
      pipe1_upper <= read_upper;
      pipe1_buffer <= read_b;
      pipe2_valid <= pipe1_valid;
      pipe2_upper <= pipe1_upper;
      if (pipe1_valid)
        data_buffer <= pipe1_buffer;
      upper_wait <= upper_avail & ~upper_load;
      upper_ready <= ~start & (upper_ready | upper_load);
    end
  end

  // GROUP REGISTER
  // Rows 0 and 1 (lower) and rows 2 and 3 (upper), each {odd row, even row}.
  wire [127:0] read_word = data_buffer ? rd_data_b : rd_data_a;
  wire [127:0] group_lower;
  wire [127:0] group_upper;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_group
      wire       lower_clk;
      wire       upper_clk;
      reg [31:0] lower_reg;
      reg [31:0] upper_reg;

      rc_clock_gate u_lower_gate (
        .clk       (clk),
        .enable    (lower_load | rst),
        .scan_en   (scan_en),
        .gated_clk (lower_clk)
      );

      rc_clock_gate u_upper_gate (
        .clk       (clk),
        .enable    (upper_load | rst),
        .scan_en   (scan_en),
        .gated_clk (upper_clk)
      );

      always @(posedge lower_clk) begin
        lower_reg <= read_word[slice * 32 +: 32];
      end

      always @(posedge upper_clk) begin
        upper_reg <= read_word[slice * 32 +: 32];
      end

      assign group_lower[slice * 32 +: 32] = lower_reg;
      assign group_upper[slice * 32 +: 32] = upper_reg;
    end
  endgenerate

  // OUTPUT SEQUENCE
  wire out_clk;

  rc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_active | start | rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge out_clk) begin
    if (rst) begin
      out_active <= 1'b0;
      out_pair <= 3'd0;
      out_x <= 3'd0;
      out_y <= 3'd0;
      out_size <= 2'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_row_last <= 1'b0;
    end else if (start) begin
      out_active <= 1'b1;
      out_pair <= 3'd0;
      out_x <= fetch_x;
      out_y <= fetch_y;
      out_size <= fetch_size;
      out_first <= fetch_first;
      out_last <= fetch_last_group;
      out_row_last <= fetch_row_last & fetch_last_group;
    end else begin
      out_active <= (out_pair != 3'd7);
      out_pair <= out_pair + 3'd1;
    end
  end

  // PAIR SELECT
  // Scan positions (x, y) of pair p: coef0 has index 15 - 2p, coef1 14 - 2p.
  reg [1:0] x0;
  reg [1:0] y0;
  reg [1:0] x1;
  reg [1:0] y1;

  always @(*) begin
    case (out_pair)
      3'd0: begin x0 = 2'd3; y0 = 2'd3; x1 = 2'd3; y1 = 2'd2; end
      3'd1: begin x0 = 2'd2; y0 = 2'd3; x1 = 2'd3; y1 = 2'd1; end
      3'd2: begin x0 = 2'd2; y0 = 2'd2; x1 = 2'd1; y1 = 2'd3; end
      3'd3: begin x0 = 2'd3; y0 = 2'd0; x1 = 2'd2; y1 = 2'd1; end
      3'd4: begin x0 = 2'd1; y0 = 2'd2; x1 = 2'd0; y1 = 2'd3; end
      3'd5: begin x0 = 2'd2; y0 = 2'd0; x1 = 2'd1; y1 = 2'd1; end
      3'd6: begin x0 = 2'd0; y0 = 2'd2; x1 = 2'd1; y1 = 2'd0; end
      default: begin x0 = 2'd0; y0 = 2'd1; x1 = 2'd0; y1 = 2'd0; end
    endcase
  end

  wire [255:0] group_rows = {group_upper, group_lower};
  wire [15:0]  coef0 = group_rows[{y0, x0, 4'd0} +: 16];
  wire [15:0]  coef1 = group_rows[{y1, x1, 4'd0} +: 16];
  wire [9:0]   pos0 = {out_y, y0, out_x, x0};
  wire [9:0]   pos1 = {out_y, y1, out_x, x1};
  wire [3:0]   idx0 = {~out_pair, 1'b1};

  wire [62:0] pair_next = {
    out_row_last & (out_pair == 3'd7),
    out_last & (out_pair == 3'd7),
    out_first & (out_pair == 3'd0),
    out_pair == 3'd7,
    out_pair == 3'd0,
    out_size,
    idx0,
    pos1,
    pos0,
    coef1,
    coef0
  };

  // PAIR REGISTER
  reg        pair_valid_reg;
  reg [31:0] pair_coef_reg;
  reg [30:0] pair_tag_reg;
  wire       pair_coef_clk;
  wire       pair_tag_clk;

  rc_clock_gate u_pair_coef_gate (
    .clk       (clk),
    .enable    (out_active | rst),
    .scan_en   (scan_en),
    .gated_clk (pair_coef_clk)
  );

  rc_clock_gate u_pair_tag_gate (
    .clk       (clk),
    .enable    (out_active | rst),
    .scan_en   (scan_en),
    .gated_clk (pair_tag_clk)
  );

  always @(posedge pair_coef_clk) begin
    pair_coef_reg <= pair_next[31:0];
  end

  always @(posedge pair_tag_clk) begin
    if (rst)
      pair_tag_reg <= 31'd0;
    else
      pair_tag_reg <= pair_next[62:32];
  end

  always @(posedge clk) begin
    if (rst)
      pair_valid_reg <= 1'b0;
    else
      pair_valid_reg <= out_active;
  end

  // HEAD ENTRY
  // Loaded from the array a cycle after the push at the earliest, and only
  // in a burst, so a closed region sees no change until the burst starts.
  wire [1:0] entry_size = queue_entry[8:7];
  wire [9:0] entry_beats = block_work(entry_size);
  wire       head_free = ~head_valid | pop;
  wire       head_load = head_free & ~array_empty & (reading | burst);
  wire       head_clk;

  rc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load | rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always @(posedge head_clk) begin
    if (rst) begin
      head <= 12'd0;
      read_ptr <= 7'd0;
      popped_work_reg <= 8'd0;
      popped_ctus <= 2'd0;
    end else begin
      head <= queue_entry;
      read_ptr <= read_ptr + 7'd1;
      popped_work_reg <= popped_work_reg + {1'b0, entry_beats[9:3]};
      popped_ctus <= popped_ctus + {1'b0, queue_entry[10]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      reading <= 1'b0;
    end else begin
      head_valid <= ~head_free | head_load;
      reading <= burst | (reading & (head_valid | ~array_empty));
    end
  end

  // REMAINING WORK
  // Pairs of every block moved out of the array that have not left yet, so
  // the ingest can add the queued blocks and know how long the reader will
  // stay busy.
  reg  [10:0] work_reg;
  wire [10:0] work_left = work_reg - {10'd0, out_active};
  wire [10:0] work_with_block = work_left + {1'b0, entry_beats};
  wire        work_clk;

  rc_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (head_load | out_active | rst),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always @(posedge work_clk) begin
    if (rst)
      work_reg <= 11'd0;
    else
      work_reg <= head_load ? work_with_block : work_left;
  end

  // CTU RELEASE
  // The CTU's buffer is free once its last read has been issued. The read
  // register keeps that data, so the next CTU may write straight away. One
  // toggle per buffer, against the ingest's claim toggles.
  reg [1:0] release_toggle;

  wire ctu_done = second_now & fetch_last_group & fetch_ctu_last;

  always @(posedge clk) begin
    if (rst) begin
      release_toggle <= 2'b00;
    end else begin
      release_toggle[0] <= release_toggle[0] ^ (ctu_done & ~fetch_buffer);
      release_toggle[1] <= release_toggle[1] ^ (ctu_done & fetch_buffer);
    end
  end

  // REGION OPEN
  // The lanes run about eight stages behind the pair register, so the region
  // stays open for a hold-off after the reader's last work instead of
  // watching every lane's valid bits.
  reg  [3:0] holdoff;

  wire reader_busy = reading | head_valid | fetch_valid | (fetch_phase != 2'd0) | read_a | read_b |
                     pipe1_valid | pipe2_valid | upper_wait | upper_ready | out_active | pair_valid_reg;

  always @(posedge clk) begin
    if (rst | reader_busy)
      holdoff <= 4'd15;
    else if (holdoff != 4'd0)
      holdoff <= holdoff - 4'd1;
  end

  // OUTPUTS
  assign region_open = burst | reader_busy | (holdoff != 4'd0);
  assign read_pointer = read_ptr;
  assign popped_work = popped_work_reg;
  assign rd_en_a = read_a;
  assign rd_en_b = read_b;
  assign rd_addr = read_addr;
  assign reader_work = work_reg;
  assign buffer_releases = release_toggle;
  assign pair_valid = pair_valid_reg;
  assign pair = {8'd0, pair_tag_reg, pair_coef_reg};

endmodule
