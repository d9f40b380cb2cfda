`timescale 1ns / 1ps

module maracaibo_rc_latency_tb;

  // LIMITS AND SIZES
  localparam integer LATENCY_LIMIT = 170;       // cycles from a row's last beat to m_dec_valid
  localparam integer FINAL_BLOCK_BEATS = 128;   // a 16x16 Cr block
  localparam integer BEAT_DEPTH = 16384;
  localparam integer ROW_DEPTH = 64;
  localparam integer COMMAND_DEPTH = 8;
  localparam integer RING_DEPTH = 16;
  localparam integer RUN_LIMIT = 60000;         // cycles for the whole case
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam real RING_RESET_NS = 40.2;

  // Source pause before each row's last beat, by row. Without a pause the row ends on a drain with
  // the reader busy. Short pauses find the reader idle with the lanes region still open or closing,
  // and the longer ones find every region closed.
  localparam integer PAUSE_COUNT = 8;
  localparam integer PAUSES [0:PAUSE_COUNT-1] = '{0, 16, 24, 25, 26, 32, 64, 600};

  // CLOCKS
  real period_ns = 0.941;
  real high_ns = 0.470;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // DESIGN
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg s_coef_tvalid = 1'b0;
  wire s_coef_tready;
  reg [31:0] s_coef_tdata = 32'd0;
  reg [7:0] s_coef_tuser = 8'd0;
  reg s_coef_tlast = 1'b0;
  reg s_cmd_valid = 1'b0;
  wire s_cmd_ready;
  reg [47:0] s_cmd_data = 48'd0;
  reg s_bits_valid = 1'b0;
  wire s_bits_ready;
  reg [31:0] s_bits_data = 32'd0;
  wire m_dec_valid;
  wire [39:0] m_dec_data;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [3:0] scan_out;

  maracaibo_rc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_coef_tvalid  (s_coef_tvalid),
    .s_coef_tready  (s_coef_tready),
    .s_coef_tdata   (s_coef_tdata),
    .s_coef_tuser   (s_coef_tuser),
    .s_coef_tlast   (s_coef_tlast),
    .s_cmd_valid    (s_cmd_valid),
    .s_cmd_ready    (s_cmd_ready),
    .s_cmd_data     (s_cmd_data),
    .s_bits_valid   (s_bits_valid),
    .s_bits_ready   (s_bits_ready),
    .s_bits_data    (s_bits_data),
    .m_dec_valid    (m_dec_valid),
    .m_dec_ready    (1'b1),
    .m_dec_data     (m_dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  wire reader_busy = dut.u_scan_reader.reader_busy;
  wire reader_pair = dut.u_scan_reader.pair_valid;
  wire lanes_open = dut.u_lanes_region.enable_q;

  // CASE DATA
  reg [40:0] beat_mem [0:BEAT_DEPTH-1];
  reg [47:0] command_mem [0:COMMAND_DEPTH-1];
  reg [21:0] count_mem [0:ROW_DEPTH-1];
  reg [39:0] decision_mem [0:ROW_DEPTH-1];
  reg [39:0] ring_mem [0:RING_DEPTH-1];
  reg [7:0] ring_frame_mem [0:RING_DEPTH-1];
  reg [31:0] size_mem [0:7];

  localparam string CASE_FILES [0:6] = '{"sizes.hex", "beats.hex", "commands.hex", "counts.hex",
                                         "decisions.hex", "ring.hex", "ring_frames.hex"};

  string case_name = "latency_worst";
  string case_root = "tests/cases/";
  integer latency_limit = LATENCY_LIMIT;
  integer beat_total = 0;
  integer command_total = 0;
  integer decision_total = 0;
  integer ring_total = 0;
  integer count_lag = 0;

  // FAILURE
  bit failed = 1'b0;
  integer cycle = 0;

  function automatic void fail(input string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("LATENCY PROBE FAIL: cycle %0d: %s", cycle, reason);
    $finish;
  endfunction

  task automatic require_file(input string path);
    integer handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("missing case file %s", path));
    else
      $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    folder = {case_root, case_name, "/"};
    foreach (size_mem[i])
      size_mem[i] = 32'd0;
    foreach (CASE_FILES[i])
      require_file({folder, CASE_FILES[i]});
    $readmemh({folder, "sizes.hex"}, size_mem);
    beat_total = size_mem[0];
    command_total = size_mem[1];
    decision_total = size_mem[3];
    ring_total = size_mem[4];
    count_lag = size_mem[5];
    if (beat_total == 0 || beat_total > BEAT_DEPTH || command_total > COMMAND_DEPTH ||
        decision_total > ROW_DEPTH || ring_total > RING_DEPTH || size_mem[2] != decision_total)
      fail($sformatf("case %s does not fit the probe's memories", case_name));
    $readmemh({folder, "beats.hex"}, beat_mem, 0, beat_total - 1);
    $readmemh({folder, "commands.hex"}, command_mem, 0, command_total - 1);
    $readmemh({folder, "counts.hex"}, count_mem, 0, decision_total - 1);
    $readmemh({folder, "decisions.hex"}, decision_mem, 0, decision_total - 1);
    if (ring_total > 0) begin
      $readmemh({folder, "ring.hex"}, ring_mem, 0, ring_total - 1);
      $readmemh({folder, "ring_frames.hex"}, ring_frame_mem, 0, ring_total - 1);
    end
    for (int i = 0; i < ring_total; i++)
      if (ring_frame_mem[i] != 8'd0)
        fail($sformatf("case %s writes the ring after its first frame", case_name));
  endtask

  // RING
  reg [8:0] ring_tx [$];
  integer ring_responses = 0;

  always @(negedge ring_clk) begin
    if (ring_tx.size() > 0)
      {ring_in_valid, ring_in_data} = ring_tx.pop_front();
    else
      {ring_in_valid, ring_in_data} = 9'd0;
  end

  integer ring_bytes = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid) begin
      if (ring_bytes == 0 && ring_out_data == 8'hC0)
        ring_responses = ring_responses + 1;
      ring_bytes = (ring_bytes + 1) % 6;
    end else begin
      ring_bytes = 0;
    end
  end

  task automatic ring_write(input [7:0] address, input [31:0] data);
    ring_tx.push_back({1'b1, 8'h40});
    ring_tx.push_back({1'b1, address});
    for (int i = 0; i < 4; i++)
      ring_tx.push_back({1'b1, data[8 * i +: 8]});
  endtask

  // DRIVERS
  // Inputs change on the falling edge, as in the sign-off bench.
  bit running = 1'b0;
  bit beat_taken = 1'b0;
  bit command_taken = 1'b0;
  bit count_taken = 1'b0;
  integer beat_index = 0;
  integer command_index = 0;
  integer count_index = 0;
  integer decision_index = 0;
  integer pause_left = 0;

  always @(negedge clk) begin
    if (!(s_coef_tvalid && !beat_taken)) begin
      s_coef_tvalid = 1'b0;
      if (running && beat_index < beat_total) begin
        if (pause_left > 0) begin
          pause_left = pause_left - 1;
        end else begin
          {s_coef_tlast, s_coef_tuser, s_coef_tdata} = beat_mem[beat_index];
          s_coef_tvalid = 1'b1;
        end
      end
    end

    if (!(s_cmd_valid && !command_taken)) begin
      s_cmd_valid = running && command_index < command_total;
      if (s_cmd_valid)
        s_cmd_data = command_mem[command_index];
    end

    if (!(s_bits_valid && !count_taken)) begin
      s_bits_valid = running && count_index < decision_total &&
                     (decision_index > count_index + count_lag || decision_index >= decision_total);
      if (s_bits_valid)
        s_bits_data = {decision_mem[count_index][39:30], count_mem[count_index]};
    end
  end

  // ROW TRACKING
  integer frame_index = 0;
  integer frame_width = 1;
  integer frame_rows = 1;
  integer ctu_in_row = 0;
  integer row_in_frame = 0;
  integer rows_ended = 0;
  integer beats_in = 0;                         // beats taken at the pin
  integer pairs_out = 0;                        // pairs that left the reader
  integer row_end_cycle [0:ROW_DEPTH-1];
  integer row_end_beats [0:ROW_DEPTH-1];        // beats taken up to the row's last beat
  integer row_pause [0:ROW_DEPTH-1];
  integer row_unread [0:ROW_DEPTH-1];           // unread beats just after the row's last beat
  bit row_reader_idle [0:ROW_DEPTH-1];
  bit row_lanes_closed [0:ROW_DEPTH-1];
  integer row_first_pair [0:ROW_DEPTH-1];       // cycles from the last beat to the next pair
  integer row_last_pair [0:ROW_DEPTH-1];        // and to the row's last pair
  integer row_latency [0:ROW_DEPTH-1];
  integer pair_row = 0;                         // row whose last pair is awaited
  integer first_row = 0;                        // row whose next pair is awaited

  function automatic void start_frame();
    if (frame_index >= command_total)
      fail($sformatf("no command for frame %0d", frame_index));
    frame_width = command_mem[frame_index][39:33] + 1;
    frame_rows = (command_mem[frame_index][32:23] + 4) / 4;
    frame_index = frame_index + 1;
    ctu_in_row = 0;
    row_in_frame = 0;
  endfunction

  function automatic void note_beat();
    beats_in = beats_in + 1;
    if (row_in_frame == 0 && ctu_in_row == 0 && s_coef_tuser[5])
      start_frame();
    beat_index = beat_index + 1;
    if (!s_coef_tlast)
      return;
    ctu_in_row = ctu_in_row + 1;
    if (ctu_in_row < frame_width)
      return;

    if (rows_ended >= ROW_DEPTH)
      fail("too many rows");
    row_end_cycle[rows_ended] = cycle;
    row_end_beats[rows_ended] = beats_in;
    row_unread[rows_ended] = beats_in - pairs_out;
    row_reader_idle[rows_ended] = !reader_busy;
    row_lanes_closed[rows_ended] = !lanes_open;
    row_first_pair[rows_ended] = -1;
    row_last_pair[rows_ended] = -1;
    rows_ended = rows_ended + 1;
    ctu_in_row = 0;
    row_in_frame = row_in_frame + 1;
    if (row_in_frame == frame_rows)
      row_in_frame = 0;
  endfunction

  // The next beat is the row's last, so the source pauses before it.
  function automatic void plan_pause();
    integer row;
    if (beat_index >= beat_total || !beat_mem[beat_index][40] || ctu_in_row != frame_width - 1)
      return;
    row = rows_ended;
    pause_left = PAUSES[row % PAUSE_COUNT];
    row_pause[row] = pause_left;
  endfunction

  function automatic void note_pair();
    pairs_out = pairs_out + 1;
    if (first_row < rows_ended && row_first_pair[first_row] < 0) begin
      row_first_pair[first_row] = cycle - row_end_cycle[first_row];
      first_row = first_row + 1;
    end
    if (pair_row < rows_ended && pairs_out == row_end_beats[pair_row]) begin
      row_last_pair[pair_row] = cycle - row_end_cycle[pair_row];
      pair_row = pair_row + 1;
    end
  endfunction

  // MONITOR
  // At a rising edge the design still shows the cycle that ends there, so a transfer and a pair
  // are counted at the edge that takes them.
  bit head_seen = 1'b0;
  integer head_cycle = 0;
  integer worst_latency = -1;
  integer worst_row = -1;

  function automatic void note_decision();
    integer latency;
    if (!head_seen) begin
      head_seen = 1'b1;
      head_cycle = cycle;
    end
    if (decision_index >= decision_total)
      fail($sformatf("unexpected decision %h", m_dec_data));
    else if (decision_index >= rows_ended)
      fail($sformatf("decision %0d left before its row's last beat", decision_index));
    else if (m_dec_data !== decision_mem[decision_index])
      fail($sformatf("decision %0d: expected %h, seen %h", decision_index,
                     decision_mem[decision_index], m_dec_data));
    if (failed)
      return;
    latency = head_cycle - row_end_cycle[decision_index];
    row_latency[decision_index] = latency;
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_row = decision_index;
    end
    head_seen = 1'b0;
    decision_index = decision_index + 1;
  endfunction

  always @(posedge clk) begin : monitor
    cycle = cycle + 1;
    beat_taken = rst_n && s_coef_tvalid && s_coef_tready;
    command_taken = rst_n && s_cmd_valid && s_cmd_ready;
    count_taken = rst_n && s_bits_valid && s_bits_ready;
    if (running) begin
      if (reader_pair && lanes_open)
        note_pair();
      if (beat_taken) begin
        note_beat();
        plan_pause();
      end
      if (command_taken)
        command_index = command_index + 1;
      if (count_taken)
        count_index = count_index + 1;
      if (m_dec_valid)
        note_decision();
      if (decision_index < rows_ended && !m_dec_valid &&
          cycle - row_end_cycle[decision_index] > latency_limit)
        fail($sformatf("no decision for row %0d within %0d cycles of its last beat", decision_index,
                       latency_limit));
    end
  end

  // VERDICT
  // The intended row ends with its whole final block unread, the reader idle and the lanes region
  // closed, and the block is then read back to back.
  function automatic bit idle_case(input integer row);
    return row_reader_idle[row] && row_lanes_closed[row] && row_unread[row] == FINAL_BLOCK_BEATS &&
           row_last_pair[row] == row_first_pair[row] + FINAL_BLOCK_BEATS - 1;
  endfunction

  function automatic string choose(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  task automatic report();
    integer idle_worst;
    integer idle_row;
    integer idle_rows;
    idle_worst = -1;
    idle_row = -1;
    idle_rows = 0;
    for (int row = 0; row < rows_ended; row++) begin
      $display("latency probe: row %0d, pause %0d: %0d beats unread at the last beat, reader %s, lanes region %s, first pair +%0d, last pair +%0d, decision +%0d",
               row, row_pause[row], row_unread[row], choose(row_reader_idle[row], "idle", "busy"),
               choose(row_lanes_closed[row], "closed", "open"), row_first_pair[row],
               row_last_pair[row], row_latency[row]);
      if (idle_case(row)) begin
        idle_rows = idle_rows + 1;
        if (row_latency[row] > idle_worst) begin
          idle_worst = row_latency[row];
          idle_row = row;
        end
      end
    end
    $display("latency probe: worst decision latency %0d cycles (row %0d)", worst_latency, worst_row);
    if (idle_row < 0) begin
      fail("no row ended with its whole 16x16 Cr block unread before an idle reader");
      return;
    end
    $display("latency probe: idle reader in %0d rows, worst in row %0d: %0d beats unread at the last beat, first pair after %0d cycles, last pair after %0d, decision after %0d",
             idle_rows, idle_row, row_unread[idle_row], row_first_pair[idle_row],
             row_last_pair[idle_row], idle_worst);
    if (worst_latency > latency_limit)
      fail($sformatf("worst decision latency %0d cycles in row %0d, above %0d", worst_latency,
                     worst_row, latency_limit));
  endtask

  // SEQUENCE
  initial begin : main_sequence
    void'($value$plusargs("latency_case=%s", case_name));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    load_case();

    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
    join_none
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait (ring_rst_n);
    repeat (4) @(posedge ring_clk);

    for (int i = 0; i < ring_total; i++)
      ring_write(ring_mem[i][39:32], ring_mem[i][31:0]);
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    repeat (100) @(posedge ring_clk);
    if (ring_responses != ring_total)
      fail($sformatf("%0d of %0d ring writes answered", ring_responses, ring_total));

    running = 1'b1;
    for (int waited = 0; decision_index < decision_total || count_index < decision_total;
         waited++) begin
      @(posedge clk);
      if (waited > RUN_LIMIT)
        fail($sformatf("case %s unfinished after %0d cycles: beat %0d of %0d, decision %0d of %0d",
                       case_name, RUN_LIMIT, beat_index, beat_total, decision_index, decision_total));
    end
    if (rows_ended != decision_total)
      fail($sformatf("%0d rows for %0d decisions", rows_ended, decision_total));
    report();
    if (!failed)
      $display("LATENCY PROBE PASS");
    $finish;
  end

endmodule
