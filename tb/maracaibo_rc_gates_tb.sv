`timescale 1ns / 1ps

module maracaibo_rc_gates_tb;

  maracaibo_rc_tb bench ();

  localparam integer INGEST = 0;
  localparam integer LANES = 1;
  localparam integer CONTROL = 2;
  localparam integer AIM_LANES = 2;             // as in the bench
  localparam integer TRIAL_DEPTH = 256;
  localparam integer WAKE_LIMIT = 16;           // cycles from the held beat to the closing it may meet
  localparam integer LANE_DEPTH = 8192;

  localparam integer RELEASE_DRAIN = 0;
  localparam integer RELEASE_ROOM = 1;
  localparam integer RELEASE_FRAME = 2;

  wire clk = bench.clk;
  wire [2:0] gates_open = {bench.dut.u_control_region.enable_q, bench.dut.u_lanes_region.enable_q,
                           bench.dut.u_ingest_region.enable_q};
  wire copy_ready = bench.dut.u_config_cdc.ack_sync;

  // BENCH STATE
  // The bench updates its variables at the rising edge, so they are copied in the middle of the cycle.
  integer aim_kind = 0;
  integer aim_serial = 0;
  integer aim_offset = 0;
  bit in_last_ctu = 1'b0;
  bit frame_may_start = 1'b0;
  bit room_phase = 1'b0;
  bit track_enable = 1'b0;

  always @(negedge clk) begin
    aim_kind = bench.aim_kind;
    aim_serial = bench.aim_serial;
    aim_offset = bench.aim_offset;
    in_last_ctu = bench.track_frame && bench.ctu_in_row == bench.frame_width - 1;
    frame_may_start = !bench.track_frame && bench.frames_since_reset > 0 &&
                      bench.decision_index >= bench.rows_ended &&
                      bench.commands_since_reset > bench.frames_since_reset;
    room_phase = bench.room_phase;
    track_enable = bench.track_enable && bench.decision_check;
  end

  // TARGETS
  // An item meets a closing gate when it is taken at the edge at which the gate closes, or at the
  // edge that ends the first closed cycle. Links whose transfer opens the region in the same cycle
  // can only show the second.
  integer ingest_beat = 0;
  integer ingest_pair = 0;                      // another beat at the next edge
  integer control_count = 0;
  integer control_pair = 0;                     // a second count within three edges
  integer control_command = 0;
  integer control_count_command = 0;            // a command at the edge after the count
  integer control_copy = 0;                     // synchronized acknowledge rising
  integer reset_closed [0:2];
  integer ring_reset_control_closed = 0;
  integer releases [0:2];
  integer releases_closed [0:2];

  integer cycle = 0;
  integer trial_total = 0;
  integer trial_offset [0:TRIAL_DEPTH-1];
  integer trial_closed [0:TRIAL_DEPTH-1];       // cycles the lanes gate stayed closed, 0 if it never closed
  integer trial_serial = -1;
  integer trial_serial_seen = 0;
  integer trial_release = -1;                   // cycle of the held beat's transfer
  integer trial_run_start = -1;

  initial begin
    for (int i = 0; i < 3; i++) begin
      reset_closed[i] = 0;
      releases[i] = 0;
      releases_closed[i] = 0;
    end
  end

  function automatic void fail(input string reason);
    bench.fail({"gate probe: ", reason});
  endfunction

  function automatic string region_name(input integer region);
    case (region)
      INGEST: return "ingest";
      LANES: return "lanes";
      default: return "control";
    endcase
  endfunction

  // LANES TRIALS
  function automatic void close_trial();
    if (trial_serial < 0)
      return;
    trial_total = trial_total + 1;
    trial_serial = -1;
  endfunction

  function automatic void watch_lanes_trial(input bit lanes_open, input bit beat);
    if (aim_kind != AIM_LANES)
      trial_serial_seen = aim_serial;
    if (aim_kind == AIM_LANES && aim_serial != trial_serial_seen) begin
      trial_serial_seen = aim_serial;
      close_trial();
      if (trial_total < TRIAL_DEPTH) begin
        trial_serial = aim_serial;
        trial_offset[trial_total] = aim_offset;
        trial_closed[trial_total] = 0;
        trial_release = -1;
        trial_run_start = -1;
      end
    end
    if (trial_serial < 0)
      return;
    if (beat && trial_release < 0)
      trial_release = cycle;
    if (!lanes_open && trial_run_start < 0)
      trial_run_start = cycle;
    if (lanes_open && trial_run_start >= 0) begin
      if (trial_release >= 0 && trial_run_start <= trial_release + WAKE_LIMIT &&
          trial_closed[trial_total] == 0)
        trial_closed[trial_total] = cycle - trial_run_start;
      trial_run_start = -1;
    end
  endfunction

  // EDGE MONITOR
  // At a rising edge the design's signals still hold the values of the cycle that ends there, so
  // open_now is the gates' state in the cycle before this edge, and beat_now a transfer at this edge.
  reg [2:0] open_last = 3'b111;
  reg [2:0] open_last2 = 3'b111;
  bit beat_last = 1'b0;
  bit count_last = 1'b0;
  bit command_last = 1'b0;
  bit copy_last = 1'b0;
  bit reset_last = 1'b0;
  bit reset_last2 = 1'b1;
  integer count_met = -1;                       // cycle of the last count that met the gate
  integer release_kind = 0;
  integer window_cycles = 0;
  integer open_cycles [0:2];

  initial
    for (int i = 0; i < 3; i++)
      open_cycles[i] = 0;

  always @(posedge clk) begin : edge_monitor
    reg [2:0] open_now;
    reg [2:0] met;
    bit reset_now;
    bit beat_now;
    bit count_now;
    bit command_now;
    bit copy_now;
    cycle = cycle + 1;
    open_now = gates_open;
    reset_now = !bench.rst_n;
    beat_now = !reset_now && bench.s_coef_tvalid && bench.s_coef_tready;
    count_now = !reset_now && bench.s_bits_valid && bench.s_bits_ready;
    command_now = !reset_now && bench.s_cmd_valid && bench.s_cmd_ready;
    copy_now = copy_ready;

    // Every region gate is open from the first edge of a core reset.
    if (reset_now && reset_last && open_now !== 3'b111)
      fail($sformatf("region gates %b during rst_n, expected all open", open_now));

    if (!reset_last && !reset_last2) begin
      // Gates that closed at the previous edge, or one edge before it
      met = (open_last2 & ~open_last) | (open_last & ~open_now);

      if (met[INGEST] && beat_last) begin
        ingest_beat = ingest_beat + 1;
        if (beat_now)
          ingest_pair = ingest_pair + 1;
      end
      if (met[CONTROL] && count_last) begin
        control_count = control_count + 1;
        count_met = cycle;
        if (command_now)
          control_count_command = control_count_command + 1;
      end
      if (count_now && !count_last && count_met >= 0 && cycle <= count_met + 3) begin
        control_pair = control_pair + 1;
        count_met = -1;
      end
      if (met[CONTROL] && command_last)
        control_command = control_command + 1;
      if (met[CONTROL] && copy_now && !copy_last)
        control_copy = control_copy + 1;

      // An ingest gate that opens without a beat at the pin was opened by the end of a drain. A frame
      // whose start is already allowed when its first beat reaches a closed ingest gate had its hold
      // released while the gate was closed.
      if (open_now[INGEST] && !open_last[INGEST] && !beat_last && track_enable) begin
        release_kind = room_phase ? RELEASE_ROOM : in_last_ctu ? RELEASE_DRAIN : -1;
        if (release_kind < 0)
          fail("the ingest gate opened with no beat and no drain");
        releases_closed[release_kind] = releases_closed[release_kind] + 1;
      end
      if (beat_now && bench.s_coef_tuser[5] && frame_may_start && track_enable) begin
        releases[RELEASE_FRAME] = releases[RELEASE_FRAME] + 1;
        if (!open_now[INGEST])
          releases_closed[RELEASE_FRAME] = releases_closed[RELEASE_FRAME] + 1;
      end

      watch_lanes_trial(open_now[LANES], beat_now);

      if (bench.first_beat_cycle >= 0 && bench.beat_index < bench.beat_total) begin
        window_cycles = window_cycles + 1;
        for (int region = 0; region < 3; region++)
          open_cycles[region] = open_cycles[region] + open_now[region];
      end
    end

    open_last2 = open_last;
    open_last = open_now;
    beat_last = beat_now;
    count_last = count_now;
    command_last = command_now;
    copy_last = copy_now;
    reset_last2 = reset_last;
    reset_last = reset_now;
  end

  // RESETS
  always @(negedge bench.rst_n) begin : reset_note
    if (!bench.reset_aimed)
      disable reset_note;
    for (int region = 0; region < 3; region++)
      if (!gates_open[region])
        reset_closed[region] = reset_closed[region] + 1;
    $display("gate probe: rst_n asserted at cycle %0d with gates %b (control, lanes, ingest)",
             cycle, gates_open);
  end

  always @(negedge bench.ring_rst_n) begin
    if (bench.rst_n && !gates_open[CONTROL])
      ring_reset_control_closed = ring_reset_control_closed + 1;
  end

  // LANE SUMS
  reg [31:0] lane_mem [0:LANE_DEPTH-1];
  integer lane_count = 0;
  integer lane_rows = 0;
  integer lane_row = 0;
  integer lane_serial = 0;

  always @(negedge clk) begin
    if (bench.case_serial != lane_serial) begin
      lane_serial = bench.case_serial;
      lane_count = $bits(bench.dut.lane_sum) / 32;
      lane_rows = bench.decision_total;
      lane_row = 0;
      if (lane_rows * lane_count > LANE_DEPTH)
        fail($sformatf("case %s has too many row sums", bench.case_name));
      else if (lane_rows > 0)
        $readmemh({"tests/cases/", bench.case_name, "/lanes.hex"}, lane_mem, 0,
                  lane_rows * lane_count - 1);
    end
  end

  // A row's sums are compared when every lane's hold register has filled.
  bit sums_valid_last = 1'b0;

  always @(posedge clk) begin : lane_monitor
    reg [31:0] seen;
    bit sums_valid;
    sums_valid = bench.rst_n && &bench.dut.lane_valid;
    if (sums_valid && !sums_valid_last && track_enable && lane_serial > 0) begin
      if (lane_row >= lane_rows)
        fail($sformatf("row sums taken for more than the %0d rows of case %s", lane_rows,
                       bench.case_name));
      for (int lane = 0; lane < lane_count; lane++) begin
        seen = bench.dut.lane_sum[lane * 32 +: 32];
        if (seen !== lane_mem[lane_row * lane_count + lane])
          fail($sformatf("row %0d of case %s, lane %0d: sum %0d, model %0d", lane_row,
                         bench.case_name, lane, seen, lane_mem[lane_row * lane_count + lane]));
      end
      lane_row = lane_row + 1;
    end
    sums_valid_last = sums_valid;
  end

  // VERDICT
  function automatic bit lanes_target_hit();
    for (int i = 0; i < trial_total; i++)
      for (int j = 0; j < trial_total; j++)
        if (trial_offset[j] == trial_offset[i] - 1 && trial_closed[j] == 0 && trial_closed[i] > 0)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void report();
    if (window_cycles > 0)
      $display("gate probe: open share over %0d load cycles: ingest %0.1f%%, lanes %0.1f%%, control %0.1f%%",
               window_cycles, 100.0 * open_cycles[INGEST] / window_cycles,
               100.0 * open_cycles[LANES] / window_cycles, 100.0 * open_cycles[CONTROL] / window_cycles);
    $display("gate probe: releases with the ingest gate closed: drain %0d, room %0d, frame hold %0d of %0d",
             releases_closed[RELEASE_DRAIN], releases_closed[RELEASE_ROOM],
             releases_closed[RELEASE_FRAME], releases[RELEASE_FRAME]);
  endfunction

  function automatic void judge();
    string closed_runs;
    closed_runs = "";
    for (int i = 0; i < trial_total; i++)
      closed_runs = {closed_runs, $sformatf(" %0d:%0d", trial_offset[i], trial_closed[i])};
    $display("gate probe: lanes trials (gap before the CTU's last beat : cycles closed)%s", closed_runs);
    $display("gate probe: ingest beats meeting the closing %0d, followed by a beat %0d", ingest_beat,
             ingest_pair);
    $display("gate probe: control closing met by a count %0d, a second count %0d, a command %0d, a count then a command %0d, a copy %0d",
             control_count, control_pair, control_command, control_count_command, control_copy);
    $display("gate probe: rst_n with the gate closed: ingest %0d, lanes %0d, control %0d; ring_rst_n with control closed %0d",
             reset_closed[INGEST], reset_closed[LANES], reset_closed[CONTROL], ring_reset_control_closed);

    if (ingest_pair == 0)
      fail("no pair of beats met the closing of the ingest gate");
    if (!lanes_target_hit())
      fail("no CTU completed in the first cycle after the lanes gate closed");
    if (control_count == 0 || control_pair == 0)
      fail("no count, or no pair of counts, met the closing of the control gate");
    if (control_command == 0 || control_count_command == 0)
      fail("no command, or no count followed by a command, met the closing of the control gate");
    if (control_copy == 0)
      fail("no configuration copy met the closing of the control gate");
    for (int region = 0; region < 3; region++)
      if (reset_closed[region] == 0)
        fail($sformatf("rst_n never found the %s gate closed", region_name(region)));
    if (ring_reset_control_closed == 0)
      fail("ring_rst_n never found the control gate closed");
    if (releases_closed[RELEASE_DRAIN] == 0 || releases_closed[RELEASE_ROOM] == 0 ||
        releases_closed[RELEASE_FRAME] == 0)
      fail("a drain, a room stall or a frame hold was never released with the ingest gate closed");
  endfunction

  initial begin
    wait (bench.run_ended);
    close_trial();
    report();
    if (bench.test_name == "gates")
      judge();
  end

endmodule
