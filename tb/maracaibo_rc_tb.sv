`timescale 1ns / 1ps

module maracaibo_rc_tb;

  // LIMITS AND SIZES
  localparam integer LATENCY_LIMIT = 170;       // cycles from a row's last beat to m_dec_valid
  localparam integer DRAIN_LIMIT = 384;         // stall cycles in one row
  localparam integer CORE_RESET_CYCLES = 4;
  localparam integer RING_RESET_CYCLES = 4;
  localparam integer STALL_LIMIT = 40000;       // cycles without any transfer
  localparam integer SETTLE_RING_CYCLES = 100;  // many configuration transfers
  localparam integer BEAT_DEPTH = 262144;
  localparam integer ROW_DEPTH = 4096;
  localparam integer COMMAND_DEPTH = 512;
  localparam integer RING_DEPTH = 64;
  localparam integer TAIL_DEPTH = 128; 
  localparam integer SWEEP_BEAT_DEPTH = 8192;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.37;
  localparam real RING_RESET_NS = RING_RESET_CYCLES * 2.0 * RING_HALF_NS + 0.2;

  localparam [31:0] ID_VALUE = 32'h5243_0002;    // metal revision 2 in [7:0]
  localparam [39:0] PARITY_BIT = 40'h40_0000_0000;

  localparam [7:0] REG_ID = 8'h00;
  localparam [7:0] REG_WEIGHT0 = 8'h01;
  localparam [7:0] REG_WEIGHT1 = 8'h02;
  localparam [7:0] REG_QUANT = 8'h03;
  localparam [7:0] REG_BUFFER_SIZE = 8'h04;
  localparam [7:0] REG_TARGET_LEVEL = 8'h05;
  localparam [7:0] REG_GAIN = 8'h06;
  localparam [7:0] REG_FULLNESS = 8'h10;
  localparam [7:0] REG_COUNTERS = 8'h11;

  localparam [1:0] OP_EMPTY = 2'd0;
  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_READ = 2'd2;
  localparam [1:0] OP_RESPONSE = 2'd3;

  localparam integer READY_HIGH = 0;
  localparam integer READY_LOW = 1;
  localparam integer READY_RANDOM = 2;
  localparam integer READY_WITH_COUNT = 3;
  localparam integer READY_AROUND_WRITE = 4;

  localparam integer COMMAND_EARLY = 0;
  localparam integer COMMAND_LAST_ROW = 1;
  localparam integer COMMAND_LATE = 2;
  localparam integer COMMAND_STAGGER = 3;
  localparam integer COMMAND_AIMED = 4;

  localparam integer BEAT_FROM_CASE = 0;
  localparam integer BEAT_FROM_TAIL = 1;
  localparam integer BEAT_FROM_RANDOM = 2;

  localparam integer SWEEP_CORE = 0;
  localparam integer SWEEP_WRITE = 1;
  localparam integer SWEEP_RING = 2;
  localparam integer SWEEP_BOTH = 3;

  // Stimulus aimed at the cycle in which a region clock gate closes. Each trial moves its item
  // one cycle later than the trial before, across a window that holds the closing cycle.
  localparam integer AIM_NONE = 0;
  localparam integer AIM_INGEST = 1;            // gap after the first beat of every four
  localparam integer AIM_LANES = 2;             // gap before the last beat of every CTU
  localparam integer AIM_CONTROL = 3;           // counts after decisions, commands after ready
  localparam integer AIM_STALLS = 4;            // pauses in drains and before held frames
  localparam integer INGEST_GROUP = 4;
  localparam integer INGEST_LOW = 0;
  localparam integer INGEST_SPAN = 24;
  localparam integer LANES_LOW = 40;
  localparam integer LANES_SPAN = 20;
  localparam integer COUNT_LOW = 0;
  localparam integer COUNT_SPAN = 7;
  localparam integer COMMAND_LOW = 0;
  localparam integer COMMAND_SPAN = 10;
  localparam integer GATE_IDLE_CYCLES = 64;     // longer than any gate's hold-off
  localparam integer STALL_PAUSE = 600;         // longer than a drain

  // CLOCKS
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an offset that no core edge shares.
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
  reg m_dec_ready = 1'b0;
  wire [39:0] m_dec_data;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  reg scan_en = 1'b0;
  reg [3:0] scan_in = 4'd0;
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
    .m_dec_ready    (m_dec_ready),
    .m_dec_data     (m_dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE DATA
  reg [40:0] beat_mem [0:BEAT_DEPTH-1];
  reg [47:0] command_mem [0:COMMAND_DEPTH-1];
  reg [21:0] count_mem [0:ROW_DEPTH-1];
  reg [39:0] decision_mem [0:ROW_DEPTH-1];
  reg [39:0] other_mem [0:ROW_DEPTH-1];         // second accepted outcome
  reg [39:0] ring_mem [0:RING_DEPTH-1];
  reg [7:0] ring_frame_mem [0:RING_DEPTH-1];    // frame at whose start each write is active
  reg [31:0] size_mem [0:7];
  reg [40:0] tail_mem [0:TAIL_DEPTH-1];         // old-frame beats after a core reset
  reg [40:0] sweep_beat_mem [0:SWEEP_BEAT_DEPTH-1];
  reg [39:0] other_ring_mem [0:RING_DEPTH-1];
  reg [31:0] other_size_mem [0:7];

  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases/";
  integer beat_total = 0;
  integer command_total = 0;
  integer count_total = 0;
  integer decision_total = 0;
  integer ring_total = 0;
  integer count_lag = 0;
  reg [31:0] expected_fullness = 32'd0;
  integer case_serial = 0;
  integer last_write_frame = 0;
  integer config_frame = 0;                     // frames whose ring writes are in place
  bit ring_busy = 1'b0;
  bit writer_active = 1'b0;

  // Checked rows: the decision that reads each checked ratio, and the count that stores it
  string reader_check [int];
  integer reader_writer [int];
  integer check_reader [int];
  integer check_ready [int];                    // least cycles until s_bits_ready rises, 0 if free
  bit ready_watch = 1'b0;
  integer ready_count = 0;
  integer ready_taken_cycle = 0;

  // DRIVER STATE
  bit stream_enable = 1'b0;
  integer beat_index = 0;
  integer beat_rate = 1000;                     // offers per thousand cycles
  integer beat_tokens = 0;
  integer beat_gap = 0;                         // percent of idle cycles
  integer beat_kind = BEAT_FROM_CASE;
  bit beat_random = 1'b0;
  integer tail_index = 0;
  integer tail_total = 0;

  bit command_enable = 1'b0;
  bit command_random = 1'b0;
  integer command_index = 0;
  integer command_mode = COMMAND_EARLY;
  integer command_delay = 0;

  bit count_enable = 1'b0;
  bit count_random = 1'b0;
  bit count_is_junk = 1'b0;
  bit junk_after_decision = 1'b0;
  bit junk_due = 1'b0;                          // a junk count follows this edge's decision
  integer count_index = 0;
  integer count_gap = 0;
  integer junk_kind = 0;
  reg [31:0] junk_queue [$];

  integer aim_kind = AIM_NONE;
  integer aim_serial = 0;                       // trials of the run, read by the probe top
  integer aim_offset = 0;
  integer beat_trial = 0;
  integer count_trial [0:2];                    // by kind of count trial
  integer command_trial = 0;
  integer beat_wait = 0;                        // idle cycles before the next case beat
  integer group_beats = 0;
  bit ctu_paused = 1'b0;
  integer count_release = 0;                    // first cycle in which a count may be offered
  integer command_release = 0;                  // same for an aimed command, 0 while none is due
  bit command_after_count = 1'b0;
  bit cmd_ready_prev = 1'b0;
  bit room_phase = 1'b0;                        // decisions held, so a stall waits for room
  bit reset_aimed = 1'b0;                       // a core reset placed while gates are closed
  bit run_ended = 1'b0;

  integer ready_mode = READY_HIGH;
  integer ready_gap = 0;
  integer write_gap = 0;                        // cycles from an early count to the held decision
  integer write_gap_index = 0;
  integer early_count_cycle = 0;

  // MONITOR STATE
  integer cycle = 0;
  integer release_cycle = 0;
  integer idle_cycles = 0;
  bit progress_check = 1'b0;
  bit core_reset_prev = 1'b0;
  bit beat_taken = 1'b0;
  bit command_taken = 1'b0;
  bit count_taken = 1'b0;
  bit decision_wait_prev = 1'b0;
  reg [39:0] decision_data_prev = 40'd0;
  reg [43:0] core_outputs_mid = 44'd0;
  bit core_mid_valid = 1'b0;

  bit track_enable = 1'b1;
  bit track_frame = 1'b0;
  bit check_stalls = 1'b0;
  integer frames_started = 0;
  integer frame_width = 1;
  integer frame_rows = 1;
  integer ctu_in_row = 0;
  integer row_in_frame = 0;
  integer rows_ended = 0;
  integer frame_end_cycle = 0;
  integer frame_first_row = 0;
  bit frame_released = 1'b1;
  integer frame_early_beats = 0;
  integer row_end_cycle [0:ROW_DEPTH-1];
  integer stall_in_row = 0;
  integer worst_stall = 0;
  integer stall_run = 0;
  integer beats_accepted = 0;
  integer beat_in_ctu = 0;
  integer first_beat_cycle = -1;
  integer last_beat_cycle = -1;
  realtime first_beat_time = 0.0;
  realtime last_beat_time = 0.0;

  bit decision_check = 1'b1;
  bit other_allowed = 1'b0;
  integer other_choice = 0;
  reg [39:0] expect_flip = 40'd0;
  integer decision_index = 0;
  bit head_seen = 1'b0;
  integer head_cycle = 0;
  integer ready_low_cycle = 0;
  integer worst_latency = 0;
  integer last_decision_cycle = 0;

  integer commands_since_reset = 0;
  integer frames_since_reset = 0;
  integer status_frames = 0;
  integer status_dropped = 0;
  integer status_discarded = 0;

  // FAILURE
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, reason);
    $finish;
  endfunction

  function automatic string decision_text(input [39:0] value);
    return $sformatf("%h (row %0d, parity %0d, epoch %0d, qp %0d, offset %0d, estimate %0d)",
                     value, value[37:30], value[38], value[39], value[25:20],
                     $signed(value[29:26]), value[19:0]);
  endfunction

  function automatic string check_label(input integer decision);
    if (!reader_check.exists(decision))
      return "";
    return $sformatf("check %s: ", reader_check[decision]);
  endfunction

  function automatic [43:0] core_outputs();
    return {s_coef_tready, s_cmd_ready, s_bits_ready, m_dec_valid, m_dec_data};
  endfunction

  // CASE FILES
  task automatic require_file(input string path);
    integer handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("missing case file %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, name, "/"};
    require_file({folder, "sizes.hex"});
    require_file({folder, "beats.hex"});
    require_file({folder, "commands.hex"});
    require_file({folder, "counts.hex"});
    require_file({folder, "decisions.hex"});
    require_file({folder, "ring.hex"});
    require_file({folder, "ring_frames.hex"});
    for (int i = 0; i < 8; i++)
      size_mem[i] = 32'd0;
    $readmemh({folder, "sizes.hex"}, size_mem);
    beat_total = size_mem[0];
    command_total = size_mem[1];
    count_total = size_mem[2];
    decision_total = size_mem[3];
    ring_total = size_mem[4];
    count_lag = size_mem[5];
    expected_fullness = size_mem[6];
    if (beat_total > BEAT_DEPTH || command_total > COMMAND_DEPTH || count_total > ROW_DEPTH ||
        decision_total > ROW_DEPTH || ring_total > RING_DEPTH)
      fail($sformatf("case %s is larger than the bench's memories", name));
    if (count_total != decision_total)
      fail($sformatf("case %s has %0d counts for %0d decisions", name, count_total, decision_total));
    if (beat_total > 0)
      $readmemh({folder, "beats.hex"}, beat_mem, 0, beat_total - 1);
    if (command_total > 0)
      $readmemh({folder, "commands.hex"}, command_mem, 0, command_total - 1);
    if (count_total > 0)
      $readmemh({folder, "counts.hex"}, count_mem, 0, count_total - 1);
    if (decision_total > 0)
      $readmemh({folder, "decisions.hex"}, decision_mem, 0, decision_total - 1);
    if (ring_total > 0) begin
      $readmemh({folder, "ring.hex"}, ring_mem, 0, ring_total - 1);
      $readmemh({folder, "ring_frames.hex"}, ring_frame_mem, 0, ring_total - 1);
    end
    last_write_frame = 0;
    for (int i = 0; i < ring_total; i++)
      if (ring_frame_mem[i] > last_write_frame)
        last_write_frame = ring_frame_mem[i];
    read_checks(folder);
    case_serial = case_serial + 1;
    config_frame = 0;
    case_name = name;
    other_allowed = 1'b0;
    expect_flip = 40'd0;
    restart_case();
  endtask

  task automatic read_checks(input string folder);
    integer handle;
    integer reader;
    integer writer;
    integer ready;
    string line;
    string name;
    reader_check.delete();
    reader_writer.delete();
    check_reader.delete();
    check_ready.delete();
    ready_watch = 1'b0;
    require_file({folder, "checks.txt"});
    handle = $fopen({folder, "checks.txt"}, "r");
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%d %d %d %s", reader, writer, ready, name) != 4)
        fail($sformatf("bad line in %schecks.txt: %s", folder, line));
      reader_check[reader] = name;
      reader_writer[reader] = writer;
      check_reader[writer] = reader;
      check_ready[writer] = ready;
    end
    $fclose(handle);
  endtask

  task automatic read_ring_list(input string name);
    string folder;
    folder = {case_root, name, "/"};
    require_file({folder, "sizes.hex"});
    require_file({folder, "ring.hex"});
    $readmemh({folder, "sizes.hex"}, other_size_mem);
    if (other_size_mem[4] > RING_DEPTH)
      fail($sformatf("case %s has too many ring writes", name));
    if (other_size_mem[4] > 0)
      $readmemh({folder, "ring.hex"}, other_ring_mem, 0, other_size_mem[4] - 1);
  endtask

  // A second case with the same beats and commands whose decisions are also accepted.
  task automatic load_other(input string name);
    string folder;
    folder = {case_root, name, "/"};
    require_file({folder, "sizes.hex"});
    require_file({folder, "beats.hex"});
    require_file({folder, "decisions.hex"});
    require_file({folder, "ring.hex"});
    $readmemh({folder, "sizes.hex"}, other_size_mem);
    if (other_size_mem[0] != beat_total || other_size_mem[3] != decision_total || beat_total > SWEEP_BEAT_DEPTH)
      fail($sformatf("case %s does not pair with case %s", name, case_name));
    $readmemh({folder, "beats.hex"}, sweep_beat_mem, 0, beat_total - 1);
    for (int i = 0; i < beat_total; i++)
      if (sweep_beat_mem[i] !== beat_mem[i])
        fail($sformatf("case %s differs from case %s in beat %0d", name, case_name, i));
    $readmemh({folder, "decisions.hex"}, other_mem, 0, decision_total - 1);
    if (other_size_mem[4] > 0)
      $readmemh({folder, "ring.hex"}, other_ring_mem, 0, other_size_mem[4] - 1);
    for (int i = 0; i < decision_total; i++)
      if (other_mem[i] === decision_mem[i])
        fail($sformatf("cases %s and %s give the same decision %0d", case_name, name, i));
  endtask

  task automatic restart_case();
    beat_index = 0;
    beat_tokens = 0;
    command_index = 0;
    count_index = 0;
    decision_index = 0;
    frames_started = 0;
    rows_ended = 0;
    other_choice = 0;
    head_seen = 1'b0;
  endtask

  // CORE DRIVER
  // Inputs change on the falling edge. The monitor compares the outputs seen here with those seen
  // at the next rising edge, so any path from an input port to an output port shows up.
  function automatic bit command_allowed();
    if (command_index > config_frame && command_index <= last_write_frame)
      return 1'b0;
    case (command_mode)
      COMMAND_LAST_ROW:
        return command_index == 0 || frames_started > command_index ||
               (frames_started == command_index && (!track_frame || row_in_frame == frame_rows - 1));
      COMMAND_LATE:
        return command_index == 0 ||
               (frames_started >= command_index && (frames_started > command_index || !track_frame) &&
                cycle >= frame_end_cycle + command_delay);
      COMMAND_STAGGER:
        return command_index == 0 ||
               (frames_started >= command_index && (frames_started > command_index || !track_frame) &&
                decision_index >= rows_ended && cycle >= last_decision_cycle + (3 * command_index) % 40);
      COMMAND_AIMED:
        return command_index == 0 || (command_release > 0 && cycle >= command_release);
      default:
        return 1'b1;
    endcase
  endfunction

  // Row 0 of a frame that follows another, with row 1 in the same frame. While its decision is held,
  // row 1's sums wait, so the decision's transfer fixes the cycle in which they are taken.
  function automatic bit boundary_decision();
    return ready_mode == READY_AROUND_WRITE && m_dec_valid && decision_index > 0 &&
           decision_index + 1 < decision_total && decision_mem[decision_index][37:30] == 8'd0 &&
           decision_mem[decision_index + 1][37:30] == 8'd1;
  endfunction

  function automatic bit next_sums_waiting();
    return rows_ended >= decision_index + 2 && cycle >= row_end_cycle[decision_index + 1] + 200;
  endfunction

  // The count of the previous frame's last row goes out while row 0's decision is held. It is booked
  // after that decision and before row 1's, as the model books it with a lag of one row.
  function automatic bit count_due(input integer index);
    return decision_index > index + count_lag || decision_index >= decision_total ||
           (boundary_decision() && next_sums_waiting() && index + 1 == decision_index);
  endfunction

  function automatic [31:0] count_word(input integer index);
    return {decision_mem[index][39:30] ^ expect_flip[39:30], count_mem[index]};
  endfunction

  function automatic void drive_beat();
    if (s_coef_tvalid && !beat_taken)
      return;
    s_coef_tvalid = 1'b0;
    if (!stream_enable)
      return;
    if (beat_random) begin
      if ($urandom_range(99) < 60) begin
        {s_coef_tlast, s_coef_tuser, s_coef_tdata} = {$urandom, $urandom, $urandom};
        beat_kind = BEAT_FROM_RANDOM;
        s_coef_tvalid = 1'b1;
      end
      return;
    end
    if (tail_index < tail_total) begin
      {s_coef_tlast, s_coef_tuser, s_coef_tdata} = tail_mem[tail_index];
      beat_kind = BEAT_FROM_TAIL;
      s_coef_tvalid = 1'b1;
      return;
    end
    if (beat_index >= beat_total)
      return;
    if (beat_wait > 0) begin
      beat_wait = beat_wait - 1;
      return;
    end
    if (aim_kind == AIM_STALLS && beat_index > 0 && beat_mem[beat_index][37] &&
        !(decision_index >= rows_ended && cycle >= last_decision_cycle + GATE_IDLE_CYCLES))
      return;
    beat_tokens = beat_tokens + beat_rate;
    if (beat_tokens > 1000)
      beat_tokens = 1000;
    if (beat_tokens < 1000)
      return;
    if (beat_gap > 0 && $urandom_range(99) < beat_gap)
      return;
    beat_tokens = beat_tokens - 1000;
    {s_coef_tlast, s_coef_tuser, s_coef_tdata} = beat_mem[beat_index];
    beat_kind = BEAT_FROM_CASE;
    s_coef_tvalid = 1'b1;
  endfunction

  function automatic void drive_command();
    if (s_cmd_valid && !command_taken)
      return;
    s_cmd_valid = 1'b0;
    if (!command_enable)
      return;
    if (command_random) begin
      if ($urandom_range(99) < 10) begin
        s_cmd_data = {$urandom, $urandom};
        s_cmd_valid = 1'b1;
      end
      return;
    end
    if (command_index >= command_total || !command_allowed())
      return;
    s_cmd_data = command_mem[command_index];
    s_cmd_valid = 1'b1;
  endfunction

  function automatic void drive_count_and_ready();
    bit pair;
    if (!(s_bits_valid && !count_taken)) begin
      s_bits_valid = 1'b0;
      count_is_junk = 1'b0;
      if (count_enable && cycle >= count_release) begin
        if (count_random) begin
          if ($urandom_range(99) < 20) begin
            s_bits_data = $urandom;
            s_bits_valid = 1'b1;
          end
        end else if (junk_queue.size() > 0) begin
          s_bits_data = junk_queue[0];
          s_bits_valid = 1'b1;
          count_is_junk = 1'b1;
        end else if (count_index < count_total && count_due(count_index) &&
                     !(count_gap > 0 && $urandom_range(99) < count_gap)) begin
          s_bits_data = count_word(count_index);
          s_bits_valid = 1'b1;
        end
      end
    end

    case (ready_mode)
      READY_LOW:
        m_dec_ready = 1'b0;
      READY_RANDOM:
        m_dec_ready = $urandom_range(99) >= ready_gap;
      READY_WITH_COUNT: begin
        // The count owed after this decision is offered in the same cycle as the decision is taken.
        pair = m_dec_valid && decision_index >= count_lag && decision_index < decision_total &&
               count_index == decision_index - count_lag && count_index < count_total;
        if (!pair) begin
          m_dec_ready = 1'b1;
        end else if (count_enable && !s_bits_valid && s_bits_ready && junk_queue.size() == 0) begin
          s_bits_data = count_word(count_index);
          s_bits_valid = 1'b1;
          m_dec_ready = 1'b1;
        end else begin
          m_dec_ready = 1'b0;
        end
      end
      READY_AROUND_WRITE: begin
        if (!boundary_decision())
          m_dec_ready = 1'b1;
        else if (count_index < decision_index)
          m_dec_ready = 1'b0;
        else
          m_dec_ready = cycle + 1 - early_count_cycle >= write_gap;
      end
      default:
        m_dec_ready = 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin : core_driver
    core_outputs_mid = core_outputs();
    core_mid_valid = 1'b1;
    drive_beat();
    drive_command();
    drive_count_and_ready();
  end

  // CORE MONITOR
  // The marked beat may sit in the port register while the frame waits, so one more beat is
  // tolerated before the frame's command is pending and the previous frame's decisions have left.
  function automatic bit frame_can_start();
    return commands_since_reset >= frames_since_reset && decision_index >= frame_first_row;
  endfunction

  function automatic void start_frame();
    if (frames_started >= command_total)
      fail($sformatf("case %s has no command for frame %0d", case_name, frames_started));
    frame_width = command_mem[frames_started][39:33] + 1;
    frame_rows = (command_mem[frames_started][32:23] + 4) / 4;
    $display("frame %0d of %s (%0d x %0d CTUs) taken at cycle %0d", frames_started, case_name,
             frame_width, frame_rows, cycle);
    frames_started = frames_started + 1;
    frames_since_reset = frames_since_reset + 1;
    status_frames = status_frames + 1;
    frame_first_row = rows_ended;
    frame_released = frame_can_start();
    frame_early_beats = 0;
    track_frame = 1'b1;
    ctu_in_row = 0;
    row_in_frame = 0;
    stall_in_row = 0;
    beat_in_ctu = 0;
  endfunction

  function automatic void end_row();
    if (rows_ended >= ROW_DEPTH)
      fail("too many rows");
    row_end_cycle[rows_ended] = cycle;
    rows_ended = rows_ended + 1;
    if (check_stalls && stall_in_row > DRAIN_LIMIT)
      fail($sformatf("row %0d stalled the input for %0d cycles", rows_ended - 1, stall_in_row));
    if (stall_in_row > worst_stall)
      worst_stall = stall_in_row;
    stall_in_row = 0;
    ctu_in_row = 0;
    row_in_frame = row_in_frame + 1;
    if (row_in_frame == frame_rows) begin
      track_frame = 1'b0;
      frame_end_cycle = cycle;
      command_delay = 100 + $urandom_range(400);
    end
  endfunction

  // AIMED STIMULUS
  // A count with epoch 1 and row 200, which matches no decision of the gate cases
  function automatic void push_stray();
    junk_queue.push_back({1'b1, 1'b0, 8'd200, 22'h0A5A5A});
  endfunction

  function automatic integer next_offset(input integer low, input integer span, input integer trial);
    aim_offset = low + trial % span;
    aim_serial = aim_serial + 1;
    return aim_offset;
  endfunction

  function automatic void aim_beat();
    case (aim_kind)
      AIM_INGEST: begin
        group_beats = group_beats + 1;
        if (group_beats == 1) begin
          beat_wait = next_offset(INGEST_LOW, INGEST_SPAN, beat_trial);
          beat_trial = beat_trial + 1;
        end
        if (group_beats == INGEST_GROUP)
          group_beats = 0;
      end
      AIM_LANES:
        if (beat_index < beat_total && beat_mem[beat_index][40]) begin
          beat_wait = next_offset(LANES_LOW, LANES_SPAN, beat_trial);
          beat_trial = beat_trial + 1;
        end
      // The source pauses after the first Cb block of a row's last CTU, so the drain ends with no
      // beat held.
      AIM_STALLS: begin
        if (beat_index < beat_total && track_frame && ctu_in_row == frame_width - 1 && !ctu_paused &&
            beat_mem[beat_index - 1][36:35] == 2'd1 && beat_mem[beat_index][32]) begin
          beat_wait = STALL_PAUSE;
          ctu_paused = 1'b1;
        end
        if (beat_mem[beat_index - 1][40])
          ctu_paused = 1'b0;
      end
      default: ;
    endcase
  endfunction

  // One-row frames take turns: a count alone, a dropped count followed by the real one, and a count
  // followed in the next cycle by the next frame's command.
  function automatic void aim_count();
    integer kind;
    if (aim_kind != AIM_CONTROL)
      return;
    kind = decision_index % 3;
    count_release = cycle + next_offset(COUNT_LOW, COUNT_SPAN, count_trial[kind]);
    count_trial[kind] = count_trial[kind] + 1;
    if (kind == 1)
      push_stray();
  endfunction

  function automatic void aim_command();
    if (aim_kind != AIM_CONTROL || command_mode != COMMAND_AIMED || frames_started == 0 ||
        command_index != frames_started)
      return;
    if ((frames_started - 1) % 3 == 2) begin
      command_after_count = 1'b1;
    end else begin
      command_release = cycle + next_offset(COMMAND_LOW, COMMAND_SPAN, command_trial);
      command_trial = command_trial + 1;
    end
  endfunction

  function automatic void note_beat();
    idle_cycles = 0;
    beats_accepted = beats_accepted + 1;
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
      first_beat_time = $realtime;
    end
    last_beat_cycle = cycle;
    last_beat_time = $realtime;
    if (beat_kind == BEAT_FROM_TAIL)
      tail_index = tail_index + 1;
    else if (beat_kind == BEAT_FROM_CASE)
      beat_index = beat_index + 1;
    if (beat_kind == BEAT_FROM_CASE)
      aim_beat();
    if (!track_enable)
      return;
    if (!track_frame) begin
      if (!s_coef_tuser[5]) begin
        if (status_discarded < 255)
          status_discarded = status_discarded + 1;
        return;
      end
      start_frame();
    end else if (!frame_released) begin
      frame_released = frame_can_start();
      if (!frame_released) begin
        frame_early_beats = frame_early_beats + 1;
        if (frame_early_beats > 1)
          fail($sformatf("beats of frame %0d were taken before its command was pending and the previous frame's decisions had left",
                         frames_started - 1));
      end
    end
    beat_in_ctu = beat_in_ctu + 1;
    if (s_coef_tlast) begin
      beat_in_ctu = 0;
      ctu_in_row = ctu_in_row + 1;
      if (ctu_in_row == frame_width)
        end_row();
    end
  endfunction

  function automatic void note_stall();
    stall_run = stall_run + 1;
    if (!track_enable || !check_stalls || cycle - release_cycle < 8)
      return;
    if (!track_frame) begin
      if (!s_coef_tuser[5])
        fail("s_coef_tready low for a beat outside a frame");
    end else if (!frame_released) begin
      return;
    end else if (ctu_in_row != frame_width - 1) begin
      fail($sformatf("s_coef_tready low in CTU %0d of row %0d, which is not the row's last CTU",
                     ctu_in_row, rows_ended));
    end else begin
      stall_in_row = stall_in_row + 1;
    end
  endfunction

  function automatic void note_command();
    idle_cycles = 0;
    if (track_enable && commands_since_reset > frames_since_reset)
      fail("a frame command was taken while another was pending");
    commands_since_reset = commands_since_reset + 1;
    command_release = 0;
    if (!command_random)
      command_index = command_index + 1;
  endfunction

  function automatic void push_junk();
    reg [9:0] tag;
    integer oldest;
    oldest = count_index;
    if (oldest < decision_index)
      tag = decision_mem[oldest][39:30] ^ expect_flip[39:30];
    else
      tag = 10'h3FF;
    case (junk_kind % 4)
      0: tag[9] = !tag[9];
      1: tag[8] = !tag[8];
      2: tag[7:0] = tag[7:0] + 8'd1;
      default: begin
        if (oldest > 0)
          tag = decision_mem[oldest - 1][39:30] ^ expect_flip[39:30];
        else
          tag[9] = !tag[9];
      end
    endcase
    junk_kind = junk_kind + 1;
    junk_queue.push_back({tag, 22'h155555 ^ junk_kind[21:0]});
  endfunction

  function automatic void note_decision();
    reg [39:0] expected;
    reg [39:0] other;
    integer latency;
    if (!head_seen) begin
      head_seen = 1'b1;
      head_cycle = cycle;
    end
    if (!m_dec_ready)
      return;
    idle_cycles = 0;
    head_seen = 1'b0;
    if (!decision_check)
      return;
    if (decision_index >= decision_total)
      fail($sformatf("unexpected decision %s", decision_text(m_dec_data)));
    if (decision_index >= rows_ended)
      fail($sformatf("decision %0d left before its row's last beat: %s", decision_index, decision_text(m_dec_data)));
    expected = decision_mem[decision_index] ^ expect_flip;
    other = other_mem[decision_index] ^ expect_flip;
    if (m_dec_data === expected && other_choice != 2)
      other_choice = 1;
    else if (other_allowed && m_dec_data === other && other_choice != 1)
      other_choice = 2;
    else if (other_allowed)
      fail($sformatf("decision %0d of %s: expected %s or %s, seen %s", decision_index, case_name,
                     decision_text(expected), decision_text(other), decision_text(m_dec_data)));
    else
      fail($sformatf("%sdecision %0d of %s: expected %s, seen %s", check_label(decision_index),
                     decision_index, case_name, decision_text(expected), decision_text(m_dec_data)));
    if (!failed && reader_check.exists(decision_index))
      $display("check %s: decision %0d of %s reads the ratio of decision %0d: %s",
               reader_check[decision_index], decision_index, case_name,
               reader_writer[decision_index], decision_text(m_dec_data));
    if (ready_low_cycle < row_end_cycle[decision_index]) begin
      latency = head_cycle - row_end_cycle[decision_index];
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("decision %0d came %0d cycles after its row's last beat", decision_index, latency));
    end
    if (ready_mode == READY_AROUND_WRITE && decision_index > 0 && decision_mem[decision_index][37:30] == 8'd0) begin
      write_gap_index = write_gap_index + 1;
      write_gap = 14 + (write_gap_index >> 1) % 8;
    end
    decision_index = decision_index + 1;
    last_decision_cycle = cycle;
    junk_due = junk_after_decision;
    aim_count();
  endfunction

  function automatic void note_count();
    idle_cycles = 0;
    if (count_random)
      return;
    if (count_is_junk) begin
      void'(junk_queue.pop_front());
      if (status_dropped < 255)
        status_dropped = status_dropped + 1;
    end else begin
      if (check_ready.exists(count_index) && check_ready[count_index] > 0) begin
        ready_watch = 1'b1;
        ready_count = count_index;
        ready_taken_cycle = cycle;
      end
      count_index = count_index + 1;
      early_count_cycle = cycle;
      if (command_after_count) begin
        command_after_count = 1'b0;
        command_release = cycle;
      end
    end
  endfunction

  // A checked count must hold s_bits_ready low for at least the time that its kind of booking
  // takes. It can take longer while the controller is busy with a decision.
  function automatic void check_ready_return();
    integer waited;
    string name;
    if (!ready_watch || cycle == ready_taken_cycle || !s_bits_ready)
      return;
    ready_watch = 1'b0;
    waited = cycle - ready_taken_cycle;
    name = reader_check[check_reader[ready_count]];
    if (waited < check_ready[ready_count])
      fail($sformatf("check %s: s_bits_ready rose %0d cycles after the count of decision %0d, before %0d",
                     name, waited, ready_count, check_ready[ready_count]));
    else
      $display("check %s: s_bits_ready rose %0d cycles after the count of decision %0d (at least %0d)",
               name, waited, ready_count, check_ready[ready_count]);
  endfunction

  function automatic void check_latency();
    if (!decision_check || m_dec_valid || decision_index >= rows_ended)
      return;
    if (ready_low_cycle < row_end_cycle[decision_index] &&
        cycle - row_end_cycle[decision_index] > LATENCY_LIMIT)
      fail($sformatf("no decision for row %0d of %s within %0d cycles of its last beat", decision_index,
                     case_name, LATENCY_LIMIT));
  endfunction

  always @(posedge clk) begin : core_monitor
    bit in_reset;
    in_reset = !rst_n;
    cycle = cycle + 1;
    idle_cycles = idle_cycles + 1;

    if (core_mid_valid && core_outputs() !== core_outputs_mid)
      fail("a core output changed between clock edges, after an input changed");
    core_mid_valid = 1'b0;

    if (in_reset && core_reset_prev && (s_coef_tready || s_cmd_ready || s_bits_ready || m_dec_valid))
      fail("a core port is ready or valid while rst_n is asserted");
    if (!in_reset && core_reset_prev)
      release_cycle = cycle;

    beat_taken = !in_reset && s_coef_tvalid && s_coef_tready;
    command_taken = !in_reset && s_cmd_valid && s_cmd_ready;
    count_taken = !in_reset && s_bits_valid && s_bits_ready;

    if (!in_reset) begin
      if (decision_wait_prev && !m_dec_valid)
        fail("m_dec_valid fell before m_dec_ready");
      if (decision_wait_prev && m_dec_data !== decision_data_prev)
        fail("m_dec_data changed while waiting for m_dec_ready");
      // The synchronizer releases two edges after the pin, and the port registers follow.
      if (cycle - release_cycle < 3 && (s_coef_tready || s_cmd_ready || s_bits_ready || m_dec_valid))
        fail("a core port became ready or valid before the reset synchronizer released");
      if (s_cmd_ready && cycle - release_cycle < 10)
        fail("s_cmd_ready rose before a configuration copy could have crossed");
      if (!m_dec_ready)
        ready_low_cycle = cycle;
      if (s_coef_tvalid && !s_coef_tready)
        note_stall();
      else
        stall_run = 0;
      if (beat_taken)
        note_beat();
      if (command_taken)
        note_command();
      if (m_dec_valid)
        note_decision();
      check_ready_return();
      if (count_taken)
        note_count();
      if (junk_due)
        push_junk();
      junk_due = 1'b0;
      if (s_cmd_ready && !cmd_ready_prev)
        aim_command();
      check_latency();
    end
    cmd_ready_prev = !in_reset && s_cmd_ready;

    if (progress_check && idle_cycles > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles (case %s, beat %0d of %0d, decision %0d of %0d, count %0d, command %0d)",
                     STALL_LIMIT, case_name, beat_index, beat_total, decision_index, decision_total,
                     count_index, command_index));

    decision_wait_prev = !in_reset && m_dec_valid && !m_dec_ready;
    decision_data_prev = m_dec_data;
    core_reset_prev = in_reset;
  end

  // RING DRIVER AND MONITOR
  reg [8:0] ring_tx [$];
  reg [55:0] ring_rx [$];                       // {length, data, address, op, hop}
  reg [47:0] ring_bytes = 48'd0;
  integer ring_length = 0;
  bit ring_reset_prev = 1'b0;
  integer ring_cycle = 0;
  integer ring_release_cycle = 0;
  reg [8:0] ring_outputs_mid = 9'd0;
  bit ring_mid_valid = 1'b0;

  always @(negedge ring_clk) begin : ring_driver
    ring_outputs_mid = {ring_out_valid, ring_out_data};
    ring_mid_valid = 1'b1;
    if (ring_tx.size() > 0) begin
      {ring_in_valid, ring_in_data} = ring_tx.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    bit in_reset;
    in_reset = !ring_rst_n;
    if (ring_mid_valid && {ring_out_valid, ring_out_data} !== ring_outputs_mid)
      fail("a ring output changed between ring clock edges");
    ring_mid_valid = 1'b0;
    ring_cycle = ring_cycle + 1;
    if (in_reset && ring_reset_prev && ring_out_valid)
      fail("ring_out_valid high while ring_rst_n is asserted");
    if (!in_reset && ring_reset_prev)
      ring_release_cycle = ring_cycle;
    if (!in_reset && ring_cycle - ring_release_cycle < 3 && ring_out_valid)
      fail("ring_out_valid high before the ring reset synchronizer released");
    if (!in_reset && ring_out_valid) begin
      ring_bytes[8 * ring_length +: 8] = ring_out_data;
      ring_length = ring_length + 1;
      if (ring_length == 6) begin
        ring_rx.push_back({8'd6, ring_bytes});
        ring_length = 0;
        ring_bytes = 48'd0;
      end
    end else if (ring_length > 0) begin
      ring_rx.push_back({ring_length[7:0], ring_bytes});
      ring_length = 0;
      ring_bytes = 48'd0;
    end
    ring_reset_prev = in_reset;
  end

  function automatic [55:0] ring_packet(input [1:0] op, input [5:0] hop, input [7:0] address, input [31:0] data);
    return {8'd6, data, address, op, hop};
  endfunction

  function automatic void ring_send(input [1:0] op, input [5:0] hop, input [7:0] address, input [31:0] data);
    ring_tx.push_back({1'b1, op, hop});
    ring_tx.push_back({1'b1, address});
    for (int i = 0; i < 4; i++)
      ring_tx.push_back({1'b1, data[8 * i +: 8]});
  endfunction

  task automatic ring_receive(output [55:0] packet);
    integer waited;
    waited = 0;
    while (ring_rx.size() == 0) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > 64)
        fail("no packet came back on the ring");
    end
    packet = ring_rx.pop_front();
  endtask

  task automatic ring_expect(input [1:0] op, input [5:0] hop, input [7:0] address, input [31:0] data,
                             input [55:0] expected);
    reg [55:0] packet;
    ring_send(op, hop, address, data);
    ring_receive(packet);
    if (packet !== expected)
      fail($sformatf("ring packet %h came back as %h, expected %h", ring_packet(op, hop, address, data),
                     packet, expected));
  endtask

  function automatic [31:0] register_mask(input [7:0] address);
    case (address)
      REG_QUANT: return 32'h0000_01FF;
      REG_BUFFER_SIZE, REG_TARGET_LEVEL: return 32'h0FFF_FFFF;
      REG_GAIN: return 32'h0000_000F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic ring_write(input [7:0] address, input [31:0] data);
    ring_expect(OP_WRITE, 6'd0, address, data, ring_packet(OP_RESPONSE, 6'd0, address, data));
  endtask

  task automatic ring_read(input [7:0] address, output [31:0] data);
    reg [55:0] packet;
    ring_send(OP_READ, 6'd0, address, 32'd0);
    ring_receive(packet);
    if (packet[55:48] != 8'd6 || packet[15:0] !== {address, OP_RESPONSE, 6'd0})
      fail($sformatf("ring read of %h came back as %h", address, packet));
    data = packet[47:16];
  endtask

  task automatic ring_check(input [7:0] address, input [31:0] expected);
    reg [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("ring register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic ring_idle(input integer cycles);
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic program_ring();
    for (int i = 0; i < ring_total; i++)
      if (ring_frame_mem[i] == 8'd0)
        ring_write(ring_mem[i][39:32], ring_mem[i][31:0]);
    ring_idle(SETTLE_RING_CYCLES);
  endtask

  // Writes for frame k go out once frame k-1 has started, as late as its last CTU, and frame k's
  // command is held back until they have had time to cross. Frame k-1 starts only when its held
  // first beat is released, which a short frame k-2 can delay past the beat's transfer.
  task automatic frame_writer();
    integer serial;
    serial = case_serial;
    for (int frame = 1; frame <= last_write_frame; frame++) begin
      while (!(frames_started >= frame && (frames_started > frame || frame_released) && !ring_busy &&
               (!track_frame || (row_in_frame == frame_rows - 1 && ctu_in_row == frame_width - 1)))) begin
        @(posedge clk);
        if (serial != case_serial)
          return;
      end
      writer_active = 1'b1;
      for (int i = 0; i < ring_total; i++)
        if (ring_frame_mem[i] == frame[7:0])
          ring_write(ring_mem[i][39:32], ring_mem[i][31:0]);
      ring_idle(30);
      writer_active = 1'b0;
      if (serial != case_serial)
        return;
      config_frame = frame;
    end
  endtask

  task automatic check_status(input [31:0] fullness);
    reg [31:0] counters;
    counters = {status_discarded[7:0], status_dropped[7:0], status_frames[15:0]};
    ring_check(REG_FULLNESS, fullness);
    ring_check(REG_COUNTERS, counters);
  endtask

  // RESETS
  function automatic void core_reset_note();
    track_frame = 1'b0;
    head_seen = 1'b0;
    commands_since_reset = 0;
    frames_since_reset = 0;
    status_frames = 0;
    status_dropped = 0;
    status_discarded = 0;
  endfunction

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_note();
  endtask

  task automatic core_reset_release(input bit start_traffic);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    if (start_traffic)
      traffic_on();
  endtask

  task automatic core_reset_pulse(input bit start_traffic);
    core_reset_assert();
    core_reset_release(start_traffic);
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse(input bit start_traffic);
    core_reset_assert();
    ring_rst_n = 1'b0;
    fork
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
    join_none
    core_reset_release(start_traffic);
  endtask

  // Both resets fall just after time zero, so their asynchronous assertion is an edge. The ring
  // run checks the metal revision, so here only the identifier above it must answer.
  task automatic power_on();
    reg [31:0] value;
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_note();
    fork
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait (ring_rst_n);
    repeat (4) @(posedge ring_clk);
    ring_read(REG_ID, value);
    if (value[31:8] !== ID_VALUE[31:8])
      fail($sformatf("ID reads %h, expected %h in bits 31:8", value, ID_VALUE));
  endtask

  // TRAFFIC CONTROL
  task automatic traffic_on();
    stream_enable = 1'b1;
    command_enable = 1'b1;
    count_enable = 1'b1;
    progress_check = 1'b1;
  endtask

  task automatic traffic_off();
    stream_enable = 1'b0;
    command_enable = 1'b0;
    count_enable = 1'b0;
    progress_check = 1'b0;
    while (s_coef_tvalid || s_cmd_valid || s_bits_valid)
      @(posedge clk);
  endtask

  task automatic wait_cycles(input integer cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_case_done();
    while (decision_index < decision_total || count_index < count_total || junk_queue.size() > 0 ||
           beat_index < beat_total)
      @(posedge clk);
    traffic_off();
    if (frames_started != command_total)
      fail($sformatf("case %s: %0d frames for %0d commands", case_name, frames_started, command_total));
    if (rows_ended != decision_total)
      fail($sformatf("case %s: %0d rows for %0d decisions", case_name, rows_ended, decision_total));
    while (!s_bits_ready)
      @(posedge clk);
  endtask

  task automatic finish_case();
    wait_case_done();
    ring_idle(SETTLE_RING_CYCLES);
    check_status(expected_fullness);
    $display("case %s done at cycle %0d: %0d decisions, final fullness %0d", case_name, cycle,
             decision_total, expected_fullness);
  endtask

  task automatic start_case();
    program_ring();
    fork
      frame_writer();
    join_none
    traffic_on();
  endtask

  task automatic play_case();
    start_case();
    finish_case();
  endtask

  // Both resets at their minimum length, so that the next case starts from the reset state
  task automatic fresh_start();
    both_resets_pulse(1'b0);
    wait (ring_rst_n);
    ring_idle(4);
  endtask

  task automatic set_defaults();
    beat_rate = 1000;
    beat_gap = 0;
    count_gap = 0;
    ready_mode = READY_HIGH;
    ready_gap = 0;
    command_mode = COMMAND_EARLY;
    check_stalls = 1'b0;
    junk_after_decision = 1'b0;
  endtask

  // About three times the length of each run
  function automatic real watchdog_cycles(input string name);
    case (name)
      "workload": return 150_000.0;
      "rate4k30": return 250_000.0;
      "backpressure": return 100_000.0;
      "frames": return 150_000.0;
      "history": return 900_000.0;
      "drain": return 80_000.0;
      "reset_sweep": return 1_500_000.0;
      "gates": return 400_000.0;
      default: return 60_000.0;
    endcase
  endfunction

  task automatic arm_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run took longer than %0d ns", $rtoi(limit_ns)));
      end
    join_none
  endtask

  // RUNS
  task automatic run_workload();
    load_case("workload");
    check_stalls = 1'b1;
    play_case();
    $display("FIGURE coefficients_per_cycle %0.3f",
             2.0 * beats_accepted / (last_beat_cycle - first_beat_cycle + 1));
    $display("FIGURE load_start_ns %0d", $rtoi(first_beat_time));
    $display("FIGURE load_end_ns %0d", $rtoi(last_beat_time));
  endtask

  task automatic run_idle();
    realtime start_time;
    load_case("idle");
    program_ring();
    command_enable = 1'b1;
    while (commands_since_reset < command_total)
      @(posedge clk);
    start_time = $realtime;
    wait_cycles(10000);
    $display("FIGURE window_start_ns %0d", $rtoi(start_time));
    $display("FIGURE window_end_ns %0d", $rtoi($realtime));
    check_status(32'd0);
  endtask

  task automatic run_rate4k30();
    load_case("rate4k30");
    beat_rate = 176;
    check_stalls = 1'b1;
    play_case();
    $display("FIGURE window_start_ns %0d", $rtoi(first_beat_time));
    $display("FIGURE window_end_ns %0d", $rtoi(last_beat_time));
  endtask

  task automatic run_backpressure();
    integer waited;
    load_case("backpressure");
    if (count_lag < 1)
      fail("the backpressure case needs a count lag of at least one row");
    beat_gap = 25;
    count_gap = 30;
    command_mode = COMMAND_LATE;
    ready_mode = READY_LOW;
    start_case();

    // Hold decisions until the input has stalled. Only decisions without an owed count are held, so
    // the burst that follows never overtakes a count's booking.
    waited = 0;
    while (!(rows_ended >= 2 && stall_run >= 1000)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 30000)
        fail("the input never stalled while m_dec_ready was low");
    end
    if (decision_index != 0)
      fail("a decision was taken while m_dec_ready was low");
    ready_mode = READY_RANDOM;
    ready_gap = 30;
    finish_case();
  endtask

  task automatic run_frames();
    load_case("frames");
    command_mode = COMMAND_LAST_ROW;
    check_stalls = 1'b1;
    play_case();
    fresh_start();
    load_case("frames_heavy");
    play_case();

    // Coefficients on the level thresholds of each lane's QP, with the row target following one
    // lane so that its estimate is the one issued
    fresh_start();
    load_case("quant_steps");
    play_case();

    // Base QP 60 with the row target on lane 0's estimate, which only lane 0's clip to QP 50 gives
    fresh_start();
    load_case("quant_clip");
    play_case();
  endtask

  task automatic run_history();
    load_case("history");
    check_stalls = 1'b1;
    play_case();
    fresh_start();
    load_case("history_rows");
    play_case();
    fresh_start();
    load_case("history_late");
    play_case();
    // Frame starts swept across the booking of the count that the previous decision released, so
    // that a ratio write lands just before or just after the start that clears its bank
    fresh_start();
    load_case("history_switch");
    command_mode = COMMAND_STAGGER;
    play_case();

    // The previous frame's last count is booked so that its ratio write meets the read of row 1
    // of the next frame in the same bank, at one of several distances
    fresh_start();
    load_case("history_hold");
    command_mode = COMMAND_EARLY;
    check_stalls = 1'b0;
    ready_mode = READY_AROUND_WRITE;
    write_gap_index = 0;
    write_gap = 14;
    play_case();
    ready_mode = READY_HIGH;

    // All-zero rows whose estimate follows w_blk, against ratios from the previous frame's counts:
    // ratios of 3.0 and above, and products whose rounding carries
    fresh_start();
    load_case("history_ratio");
    check_stalls = 1'b1;
    play_case();

    // Ratios around the floor at 0x1000, estimates of 1 and 0 and a saturated count, each read back
    // by the same row of the next frame
    fresh_start();
    load_case("history_floor");
    play_case();

    // Counts of 0 and 1 in the write that meets the next frame's read, as in history_hold
    fresh_start();
    load_case("history_floor_hold");
    check_stalls = 1'b0;
    ready_mode = READY_AROUND_WRITE;
    write_gap_index = 0;
    write_gap = 14;
    play_case();
    ready_mode = READY_HIGH;

    // Counts of 0 for entries that a frame start has excluded
    fresh_start();
    load_case("history_floor_excluded");
    check_stalls = 1'b1;
    play_case();

    // Frame starts swept across the divide of a count of 0, as in history_switch
    fresh_start();
    load_case("history_floor_switch");
    command_mode = COMMAND_STAGGER;
    play_case();
    command_mode = COMMAND_EARLY;
  endtask

  task automatic run_drain();
    load_case("drain");
    check_stalls = 1'b1;
    play_case();
    $display("worst input stall in a row: %0d cycles", worst_stall);
  endtask

  // Core reset with a beat held, two decisions without counts and the CTU half sent
  task automatic run_core_reset();
    integer waited;
    integer owed_first;
    integer owed_last;
    reg [31:0] stale [$];

    load_case("core_reset_pre");
    if (count_lag < 2)
      fail("the case before the reset needs a count lag of at least two rows");
    read_ring_list("core_reset_post");
    for (int i = 0; i < ring_total; i++) begin
      waited = 0;
      for (int j = 0; j < other_size_mem[4]; j++)
        if (other_ring_mem[j][39:32] == ring_mem[i][39:32])
          waited = 1;
      if (waited == 0)
        fail("the case after the reset leaves a register of the case before it unwritten");
    end
    start_case();

    // The configuration of the case after the reset is written in the middle of the frame, so the
    // frame keeps its own and the core takes the new one with its copy after the reset.
    while (!(frames_started >= 1 && frame_released))
      @(posedge clk);
    for (int i = 0; i < other_size_mem[4]; i++)
      ring_write(other_ring_mem[i][39:32], other_ring_mem[i][31:0]);
    ring_idle(30);

    waited = 0;
    while (!(decision_index >= count_lag + 1 && count_index == decision_index - count_lag &&
             track_frame && ctu_in_row == 0 && beat_in_ctu >= 300)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 200000)
        fail("the case before the reset never reached two owed counts in the middle of a CTU");
    end
    command_enable = 1'b0;
    while (s_cmd_valid)
      @(posedge clk);

    core_reset_assert();
    owed_first = count_index;
    owed_last = decision_index - 1;
    for (int i = owed_first; i <= owed_last; i++)
      stale.push_back(count_word(i));
    if (s_bits_valid)
      count_is_junk = 1'b1;

    // The beat on the port, held or about to be offered, and the rest of its CTU stay offered.
    tail_total = 0;
    for (int i = beat_index; i < beat_total && tail_total < TAIL_DEPTH; i++) begin
      if (beat_mem[i][37])
        break;
      tail_mem[tail_total] = beat_mem[i];
      tail_total = tail_total + 1;
    end
    tail_index = 0;
    beat_kind = BEAT_FROM_TAIL;
    $display("rst_n asserted at cycle %0d with beat %0d on the port and decisions %0d to %0d owing counts",
             cycle, beat_index, owed_first, owed_last);

    load_case("core_reset_post");
    junk_queue.delete();
    while (stale.size() > 0)
      junk_queue.push_back(stale.pop_front());
    core_reset_release(1'b1);
    fork
      frame_writer();
    join_none
    finish_case();
    if (status_discarded != tail_total)
      fail($sformatf("%0d old beats were discarded, expected %0d", status_discarded, tail_total));
  endtask

  task automatic run_ring();
    reg [55:0] packet;
    reg [31:0] value;
    integer waited;

    // Identity, reset values and field widths
    $display("check id_revision: ID must read %h, metal revision %0d", ID_VALUE, ID_VALUE[7:0]);
    ring_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("check id_revision: ID reads %h, metal revision %0d", value, value[7:0]));
    ring_check(REG_WEIGHT0, 32'h1010_1018);
    ring_check(REG_WEIGHT1, 32'h1010_100C);
    ring_check(REG_QUANT, 32'd171);
    ring_check(REG_BUFFER_SIZE, 32'd2_000_000);
    ring_check(REG_TARGET_LEVEL, 32'd1_000_000);
    ring_check(REG_GAIN, 32'd3);
    ring_check(REG_FULLNESS, 32'd0);
    ring_check(REG_COUNTERS, 32'd0);
    ring_write(REG_WEIGHT0, 32'hFFFF_FFFF);
    ring_write(REG_WEIGHT1, 32'hFFFF_FFFF);
    ring_write(REG_QUANT, 32'hFFFF_FFFF);
    ring_write(REG_BUFFER_SIZE, 32'hFFFF_FFFF);
    ring_write(REG_TARGET_LEVEL, 32'hFFFF_FFFF);
    ring_write(REG_GAIN, 32'hFFFF_FFFF);
    ring_check(REG_WEIGHT0, 32'hFFFF_FFFF);
    ring_check(REG_WEIGHT1, 32'hFFFF_FFFF);
    ring_check(REG_QUANT, 32'h0000_01FF);
    ring_check(REG_BUFFER_SIZE, 32'h0FFF_FFFF);
    ring_check(REG_TARGET_LEVEL, 32'h0FFF_FFFF);
    ring_check(REG_GAIN, 32'h0000_000F);
    ring_write(REG_GAIN, 32'h0000_0005);
    ring_check(REG_GAIN, 32'h0000_0005);

    // Read-only and unmapped addresses
    ring_write(REG_ID, 32'h0);
    ring_write(REG_FULLNESS, 32'hFFFF_FFFF);
    ring_write(REG_COUNTERS, 32'hFFFF_FFFF);
    ring_write(8'h07, 32'hFFFF_FFFF);
    ring_write(8'hFF, 32'h1234_5678);
    ring_check(REG_ID, ID_VALUE);
    ring_check(REG_FULLNESS, 32'd0);
    ring_check(REG_COUNTERS, 32'd0);
    ring_check(8'h07, 32'd0);
    ring_check(8'h0F, 32'd0);
    ring_check(8'h12, 32'd0);
    ring_check(8'hFF, 32'd0);

    // Every other register beside the revision, with bits 1:0 at 01 and then at 10, and the
    // unmapped addresses one bit away from ID
    $display("check register_reads: every register beside ID must read its own value");
    for (int pattern = 0; pattern < 2; pattern++) begin
      value = pattern == 0 ? 32'h5A5A_5A59 : 32'hA5A5_A5A6;
      for (int address = REG_WEIGHT0; address <= REG_GAIN; address++)
        ring_write(address[7:0], value);
      ring_check(REG_ID, ID_VALUE);
      for (int address = REG_WEIGHT0; address <= REG_GAIN; address++)
        ring_check(address[7:0], value & register_mask(address[7:0]));
      ring_check(REG_FULLNESS, 32'd0);
      ring_check(REG_COUNTERS, 32'd0);
      ring_check(8'h08, 32'd0);
      ring_check(8'h20, 32'd0);
      ring_check(8'h40, 32'd0);
      ring_check(8'h80, 32'd0);
    end
    ring_write(REG_GAIN, 32'h0000_0005);

    // Packets for other nodes and packets that pass unchanged
    ring_expect(OP_WRITE, 6'd5, REG_GAIN, 32'd1, ring_packet(OP_WRITE, 6'd4, REG_GAIN, 32'd1));
    ring_expect(OP_READ, 6'd63, REG_ID, 32'hDEAD_BEEF, ring_packet(OP_READ, 6'd62, REG_ID, 32'hDEAD_BEEF));
    ring_expect(OP_EMPTY, 6'd0, REG_GAIN, 32'd2, ring_packet(OP_EMPTY, 6'd0, REG_GAIN, 32'd2));
    ring_expect(OP_EMPTY, 6'd9, REG_GAIN, 32'd2, ring_packet(OP_EMPTY, 6'd9, REG_GAIN, 32'd2));
    ring_expect(OP_RESPONSE, 6'd0, REG_GAIN, 32'd3, ring_packet(OP_RESPONSE, 6'd0, REG_GAIN, 32'd3));
    ring_expect(OP_RESPONSE, 6'd7, REG_GAIN, 32'd3, ring_packet(OP_RESPONSE, 6'd7, REG_GAIN, 32'd3));
    ring_check(REG_GAIN, 32'h0000_0005);

    // Back-to-back packets
    ring_send(OP_WRITE, 6'd0, REG_QUANT, 32'd77);
    ring_send(OP_READ, 6'd0, REG_QUANT, 32'd0);
    ring_send(OP_WRITE, 6'd1, REG_QUANT, 32'd99);
    ring_receive(packet);
    if (packet !== ring_packet(OP_RESPONSE, 6'd0, REG_QUANT, 32'd77))
      fail($sformatf("first of three back-to-back packets came back as %h", packet));
    ring_receive(packet);
    if (packet !== ring_packet(OP_RESPONSE, 6'd0, REG_QUANT, 32'd77))
      fail($sformatf("second of three back-to-back packets came back as %h", packet));
    ring_receive(packet);
    if (packet !== ring_packet(OP_WRITE, 6'd0, REG_QUANT, 32'd99))
      fail($sformatf("third of three back-to-back packets came back as %h", packet));
    ring_check(REG_QUANT, 32'd77);

    // Partial packet
    ring_tx.push_back({1'b1, OP_WRITE, 6'd0});
    ring_tx.push_back({1'b1, REG_QUANT});
    ring_tx.push_back({1'b1, 8'h11});
    ring_tx.push_back({1'b1, 8'h00});
    ring_receive(packet);
    if (packet[55:48] != 8'd4 || packet[31:8] !== {8'h00, 8'h11, REG_QUANT} ||
        (packet[7:0] !== {OP_WRITE, 6'd0} && packet[7:0] !== {OP_RESPONSE, 6'd0}))
      fail($sformatf("a partial packet came back as %h", packet));
    ring_check(REG_QUANT, 32'd77);

    // Ring reset alone while idle, with a packet in flight
    ring_send(OP_WRITE, 6'd0, REG_WEIGHT1, 32'h0BAD_0BAD);
    repeat (3) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    ring_send(OP_WRITE, 6'd0, REG_GAIN, 32'd9);
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    ring_idle(6);
    ring_rx.delete();
    ring_check(REG_WEIGHT0, 32'h1010_1018);
    ring_check(REG_WEIGHT1, 32'h1010_100C);
    ring_check(REG_QUANT, 32'd171);
    ring_check(REG_GAIN, 32'd3);

    // Accesses from the first ring cycle after a reset. The synchronizer may still hold the node in
    // reset, so the packet is either taken whole or dropped. Data byte 0 is an empty op to keep a
    // misframed tail harmless.
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    ring_send(OP_WRITE, 6'd0, REG_GAIN, 32'h0000_0C00);
    ring_idle(12);
    while (ring_rx.size() > 0) begin
      packet = ring_rx.pop_front();
      if (packet[55:48] == 8'd6 && packet !== ring_packet(OP_RESPONSE, 6'd0, REG_GAIN, 32'h0000_0C00))
        fail($sformatf("a write in the first cycle after ring_rst_n came back as %h", packet));
    end
    ring_read(REG_GAIN, value);
    if (value !== 32'd3 && value !== 32'd0)
      fail($sformatf("GAIN reads %h after a write in the first cycle after ring_rst_n", value));
    ring_write(REG_GAIN, 32'd3);

    // Traffic, with ring_rst_n alone in the middle of the first frame
    load_case("ring");
    start_case();
    while (!(frames_started >= 1 && frame_released && rows_ended == 0 && ctu_in_row >= 1 &&
             !writer_active && config_frame == 0))
      @(posedge clk);
    ring_busy = 1'b1;
    ring_read(REG_FULLNESS, value);
    ring_read(REG_COUNTERS, value);
    if (value[15:0] != status_frames[15:0] && value[15:0] != status_frames[15:0] - 16'd1)
      fail($sformatf("COUNTERS reads %h in frame %0d", value, status_frames));
    ring_send(OP_WRITE, 6'd0, REG_WEIGHT0, 32'h0102_0304);
    repeat (2) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    ring_idle(6);
    ring_rx.delete();
    ring_check(REG_WEIGHT0, 32'h1010_1018);
    ring_check(REG_GAIN, 32'd3);
    program_ring();
    ring_busy = 1'b0;
    finish_case();
  endtask

  task automatic random_traffic(input integer cycles);
    beat_random = 1'b1;
    command_random = 1'b1;
    count_random = 1'b1;
    decision_check = 1'b0;
    track_enable = 1'b0;
    ready_mode = READY_RANDOM;
    ready_gap = 50;
    stream_enable = 1'b1;
    command_enable = 1'b1;
    count_enable = 1'b1;
    for (int i = 0; i < 6; i++)
      ring_write(8'd1 + i[7:0], $urandom);
    wait_cycles(cycles);
  endtask

  task automatic random_traffic_stop();
    // The sources are reset with the block, so they drop their valids.
    stream_enable = 1'b0;
    command_enable = 1'b0;
    count_enable = 1'b0;
    s_coef_tvalid = 1'b0;
    s_cmd_valid = 1'b0;
    s_bits_valid = 1'b0;
    beat_random = 1'b0;
    command_random = 1'b0;
    count_random = 1'b0;
    count_is_junk = 1'b0;
    decision_check = 1'b1;
    track_enable = 1'b1;
    set_defaults();
  endtask

  reg [31:0] weight_default = 32'h1010_1018;
  reg [31:0] weight_other = 32'h1010_1018;
  bit shadow_other = 1'b0;
  integer sweep_new [0:3];                      // outcomes by sweep: the set after the event
  integer sweep_old [0:3];                      // and the set before it

  // One sweep frame: either outcome, or exactly the one that the shadow registers hold
  task automatic sweep_frame(input bit either);
    integer waited;
    other_allowed = 1'b1;
    waited = 0;
    while (decision_index < decision_total || count_index < count_total) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000)
        fail($sformatf("a sweep frame did not finish (beat %0d, decision %0d)", beat_index, decision_index));
    end
    traffic_off();
    while (!s_bits_ready)
      @(posedge clk);
    if (!either && other_choice != (shadow_other ? 2 : 1))
      fail($sformatf("the frame used the %s weights, not those in the shadow registers",
                     other_choice == 2 ? "written" : "default"));
  endtask

  function automatic void note_outcome(input integer kind, input bit after);
    if (after)
      sweep_new[kind] = sweep_new[kind] + 1;
    else
      sweep_old[kind] = sweep_old[kind] + 1;
  endfunction

  // SWEEP WINDOWS (specification, Crossings: the first transfer after a reset)
  // From the release of rst_n to the core's copy at the slowest alignment of the two clocks:
  // 34 clk edges to the request, 3 ring_clk edges to the acknowledge and 4 clk edges to the copy.
  // Each window reaches 2 ring_clk cycles past that end. It is set in time and counted here in
  // core cycles of the run's period, so it serves either grade.
  localparam integer TRANSFER_CLK_EDGES = 38;
  localparam integer TRANSFER_RING_EDGES = 3;
  localparam integer SWEEP_MARGIN_RING = 2;
  localparam integer SWEEP_STEP = 2;            // core cycles, finer than a ring_clk cycle
  localparam integer WRITE_LAND_RING = 6;       // ring_clk edges from a write's send to its register
  localparam integer RESET_RELEASE_CLK = 6;     // core_reset_pulse: at most 6 clk edges to the release
  real transfer_ns = 0.0;
  real window_ns = 0.0;
  integer sweep_end = 0;                        // last offset of the core, ring and both sweeps
  integer write_lead = 0;                       // ring cycles from a write trial's start to its send
  integer write_end = 0;                        // last offset of the ring-write sweep

  task automatic sweep_windows();
    real ring_ns;
    ring_ns = 2.0 * RING_HALF_NS;
    transfer_ns = TRANSFER_CLK_EDGES * period_ns + TRANSFER_RING_EDGES * ring_ns;
    window_ns = transfer_ns + SWEEP_MARGIN_RING * ring_ns;
    sweep_end = $rtoi($ceil(window_ns / period_ns));
    // A write lands (write_lead + 6) ring cycles after the trial's edge and the reset is released
    // (offset + 6) core cycles after it at most. Offset 0 lands the write past the window's end, and
    // the last offset lands it 2 ring_clk cycles before the release.
    write_lead = $rtoi($ceil((window_ns + RESET_RELEASE_CLK * period_ns) / ring_ns)) - WRITE_LAND_RING;
    if (write_lead < 0)
      write_lead = 0;
    write_end = $rtoi($ceil(((write_lead + WRITE_LAND_RING + SWEEP_MARGIN_RING) * ring_ns) / period_ns));
    $display("sweep window: transfer %0.2f ns, window %0.2f ns; core reset offsets 0 to %0d, ring reset and both resets 0 to %0d by %0d, ring write sent %0d ring cycles in, offsets 0 to %0d by %0d",
             transfer_ns, window_ns, sweep_end, sweep_end, SWEEP_STEP, write_lead, write_end, SWEEP_STEP);
  endtask

  task automatic run_sweep_trial(input integer kind, input integer offset);
    reg [55:0] packet;
    restart_case();
    case (kind)
      SWEEP_CORE: begin
        core_reset_pulse(1'b0);
        wait_cycles(offset);
        core_reset_pulse(1'b1);
        sweep_frame(1'b0);
        note_outcome(kind, 1'b1);
      end
      SWEEP_WRITE: begin
        // The write goes out write_lead ring cycles after this edge, and the core reset starts
        // offset core cycles after it, so the reset can come first.
        @(posedge ring_clk);
        fork
          begin
            repeat (write_lead) @(posedge ring_clk);
            shadow_other = !shadow_other;
            ring_send(OP_WRITE, 6'd0, REG_WEIGHT0, shadow_other ? weight_other : weight_default);
          end
          begin
            wait_cycles(offset);
            core_reset_pulse(1'b1);
          end
        join
        sweep_frame(1'b1);
        note_outcome(kind, other_choice == (shadow_other ? 2 : 1));
        ring_receive(packet);
        if (packet !== ring_packet(OP_RESPONSE, 6'd0, REG_WEIGHT0, shadow_other ? weight_other : weight_default))
          fail($sformatf("a sweep write came back as %h", packet));
      end
      SWEEP_RING: begin
        core_reset_pulse(1'b1);
        wait_cycles(offset);
        ring_reset_pulse();
        sweep_frame(1'b1);
        note_outcome(kind, other_choice == 1);
        shadow_other = 1'b1;
        ring_idle(4);
        ring_write(REG_WEIGHT0, weight_other);
      end
      default: begin
        core_reset_pulse(1'b0);
        wait_cycles(offset);
        // The core asks again after its reset, and the holding register follows the reset shadow
        // registers, so only the reset values can arrive.
        both_resets_pulse(1'b1);
        shadow_other = 1'b0;
        sweep_frame(1'b0);
        note_outcome(kind, 1'b1);
        shadow_other = 1'b1;
        wait (ring_rst_n);
        ring_idle(4);
        ring_write(REG_WEIGHT0, weight_other);
      end
    endcase
    ring_idle(20);
  endtask

  task automatic run_reset_sweep();
    // Random start state, then both resets together in the middle of the traffic
    random_traffic(2000 + $urandom_range(1000));
    both_resets_pulse(1'b0);
    random_traffic_stop();
    wait (ring_rst_n);
    ring_idle(SETTLE_RING_CYCLES);
    ring_check(REG_WEIGHT0, 32'h1010_1018);
    ring_check(REG_COUNTERS, 32'd0);
    load_case("ring");
    play_case();
    fresh_start();

    // Outcomes with the default weights and with other weights
    load_case("sweep_default");
    load_other("sweep_weights");
    for (int i = 0; i < other_size_mem[4]; i++)
      if (other_ring_mem[i][39:32] == REG_WEIGHT0)
        weight_other = other_ring_mem[i][31:0];
    if (weight_other == weight_default)
      fail("the sweep cases do not differ in WEIGHT0");

    for (int kind = 0; kind < 4; kind++) begin
      sweep_new[kind] = 0;
      sweep_old[kind] = 0;
    end

    // The windows, in core cycles of this run's period
    sweep_windows();

    // Core reset across every core cycle of the first configuration transfer after a reset
    ring_write(REG_WEIGHT0, weight_other);
    shadow_other = 1'b1;
    ring_idle(10);
    for (int offset = 0; offset <= sweep_end; offset++)
      run_sweep_trial(SWEEP_CORE, offset);

    // Ring write landing across the transfer
    for (int offset = 0; offset <= write_end; offset = offset + SWEEP_STEP)
      run_sweep_trial(SWEEP_WRITE, offset);

    // Ring reset alone, and both resets, across the transfer
    ring_write(REG_WEIGHT0, weight_other);
    shadow_other = 1'b1;
    ring_idle(10);
    for (int offset = 0; offset <= sweep_end; offset = offset + SWEEP_STEP)
      run_sweep_trial(SWEEP_RING, offset);
    for (int offset = 0; offset <= sweep_end; offset = offset + SWEEP_STEP)
      run_sweep_trial(SWEEP_BOTH, offset);

    // Each event must have landed on both sides of the transfer somewhere in its sweep.
    $display("sweep outcomes (new set / old set): core reset %0d / %0d, ring write %0d / %0d, ring reset %0d / %0d, both resets %0d / %0d",
             sweep_new[0], sweep_old[0], sweep_new[1], sweep_old[1], sweep_new[2], sweep_old[2],
             sweep_new[3], sweep_old[3]);
    for (int kind = SWEEP_WRITE; kind <= SWEEP_RING; kind++)
      if (sweep_new[kind] == 0 || sweep_old[kind] == 0)
        fail($sformatf("sweep %0d never straddled a configuration transfer", kind));

    // After ring_rst_n alone the core keeps its set and takes the defaults at the next frame
    ring_write(REG_WEIGHT0, weight_other);
    shadow_other = 1'b1;
    ring_idle(SETTLE_RING_CYCLES);
    restart_case();
    core_reset_pulse(1'b1);
    sweep_frame(1'b0);
    ring_reset_pulse();
    shadow_other = 1'b0;
    ring_idle(SETTLE_RING_CYCLES);
    ring_check(REG_WEIGHT0, weight_default);

    // The frame runs without a core reset, so it has parity 1. The row target of the sweep cases
    // keeps the fullness out of the choice, and hist_reset keeps the history out of it.
    restart_case();
    expect_flip = PARITY_BIT;
    traffic_on();
    sweep_frame(1'b0);
    expect_flip = 40'd0;
  endtask

  // More than 255 discarded beats and dropped counts, between frames
  task automatic saturate_counters();
    for (int i = 0; i < TAIL_DEPTH; i++)
      tail_mem[i] = {1'b0, 8'h01, $urandom};
    for (int i = 0; i < 260; i++)
      push_junk();
    traffic_on();
    for (int round = 0; round < 3; round++) begin
      tail_index = 0;
      tail_total = TAIL_DEPTH;
      while (tail_index < tail_total)
        @(posedge clk);
    end
    while (junk_queue.size() > 0)
      @(posedge clk);
    traffic_off();
    if (status_discarded != 255 || status_dropped != 255)
      fail($sformatf("the bench counted %0d discarded beats and %0d dropped counts", status_discarded,
                     status_dropped));
    ring_idle(SETTLE_RING_CYCLES);
    check_status(expected_fullness);
  endtask

  task automatic run_counts();
    load_case("counts");
    if (count_lag < 1)
      fail("the counts case needs a count lag of at least one row");
    ready_mode = READY_WITH_COUNT;
    junk_after_decision = 1'b1;
    play_case();
    ready_mode = READY_HIGH;
    junk_after_decision = 1'b0;
    saturate_counters();
  endtask

  // REGION CLOCK GATES
  // The items below are aimed at the cycle in which a region gate closes. This bench checks them
  // against the model, and a top that probes the gates checks that each target cycle was hit.
  task automatic sources_reset();
    stream_enable = 1'b0;
    command_enable = 1'b0;
    count_enable = 1'b0;
    s_coef_tvalid = 1'b0;
    s_cmd_valid = 1'b0;
    s_bits_valid = 1'b0;
    count_is_junk = 1'b0;
    beat_wait = 0;
    junk_queue.delete();
  endtask

  // Core reset at a point where some gates are closed, then a beat, a command and a count from the
  // first cycle after it
  task automatic gate_core_reset(input integer point);
    load_case("gate_reset");
    start_case();
    case (point)
      0: begin
        finish_case();
        wait_cycles(GATE_IDLE_CYCLES);
      end
      1: begin
        while (beat_index < beat_total / 2 + 100)
          @(posedge clk);
        stream_enable = 1'b0;
        wait_cycles(GATE_IDLE_CYCLES);
      end
      2: begin
        ready_mode = READY_LOW;
        while (!m_dec_valid)
          @(posedge clk);
        wait_cycles(GATE_IDLE_CYCLES);
      end
      default:
        while (beat_index < 100)
          @(posedge clk);
    endcase
    reset_aimed = 1'b1;
    core_reset_assert();
    sources_reset();
    set_defaults();
    $display("rst_n asserted at cycle %0d (reset point %0d)", cycle, point);
    load_case("gate_reset");
    push_junk();
    core_reset_release(1'b1);
    reset_aimed = 1'b0;
    finish_case();
  endtask

  task automatic run_gates();
    integer waited;

    // Ingest: one beat, a growing gap, then three beats back to back
    load_case("gate_ingest");
    aim_kind = AIM_INGEST;
    group_beats = 0;
    check_stalls = 1'b1;
    play_case();

    // Lanes: each CTU's last beat waits, so the CTU completes around the closing of the lanes gate
    fresh_start();
    load_case("gate_lanes");
    aim_kind = AIM_LANES;
    beat_trial = 0;
    check_stalls = 1'b1;
    play_case();

    // Control: counts after decisions and commands after s_cmd_ready, at growing distances
    fresh_start();
    load_case("gate_control");
    aim_kind = AIM_CONTROL;
    for (int kind = 0; kind < 3; kind++)
      count_trial[kind] = 0;
    command_mode = COMMAND_AIMED;
    play_case();
    aim_kind = AIM_NONE;
    count_release = 0;
    command_release = 0;
    command_after_count = 1'b0;
    set_defaults();

    // Core resets
    for (int point = 0; point < 4; point++) begin
      fresh_start();
      gate_core_reset(point);
    end

    // Ring reset alone with the core idle, then core accesses from the first cycle after it
    fresh_start();
    load_case("gate_reset");
    ring_idle(SETTLE_RING_CYCLES);
    wait_cycles(GATE_IDLE_CYCLES);
    push_junk();
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    $display("ring_rst_n released at cycle %0d", cycle);
    traffic_on();
    finish_case();

    // Configuration copies: stray counts every 7 to 9 cycles open and close the control gate while
    // the copies that carry each frame's settings cross
    fresh_start();
    load_case("gate_copy");
    start_case();
    for (int i = 0; frames_started < command_total; i++) begin
      if (junk_queue.size() == 0)
        push_stray();
      wait_cycles(7 + i % 3);
    end
    finish_case();

    // Stall releases with no beat held: drains that end during a pause of the source, a drain that
    // waits for room while decisions are held, and a frame whose first beat comes after it may start
    fresh_start();
    load_case("gate_stalls");
    if (count_lag < 2)
      fail("the stall case needs a count lag of at least two rows");
    aim_kind = AIM_STALLS;
    ready_mode = READY_LOW;
    start_case();
    waited = 0;
    while (!(rows_ended == 2 && beat_wait > 0)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 40000)
        fail("the stall case never paused in the last row of its first frame");
    end
    room_phase = 1'b1;
    wait_cycles(STALL_PAUSE - 150);
    ready_mode = READY_HIGH;
    wait_cycles(100);
    room_phase = 1'b0;
    finish_case();
    aim_kind = AIM_NONE;
    set_defaults();
  endtask

  // SEQUENCE
  initial begin : main_sequence
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    set_defaults();
    arm_watchdog(watchdog_cycles(test_name) * period_ns);

    // A count offered from the first cycle after power-on has nothing to match and is dropped.
    if (test_name == "counts") begin
      push_junk();
      count_enable = 1'b1;
    end
    power_on();

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "rate4k30": run_rate4k30();
      "backpressure": run_backpressure();
      "frames": run_frames();
      "history": run_history();
      "drain": run_drain();
      "core_reset": run_core_reset();
      "ring": run_ring();
      "reset_sweep": run_reset_sweep();
      "counts": run_counts();
      "gates": run_gates();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // A top that probes the gates judges its targets at this point.
    run_ended = 1'b1;
    @(posedge clk);
    #(0.1);
    if (!failed) begin
      $display("FIGURE decision_latency_cycles %0d", worst_latency);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
