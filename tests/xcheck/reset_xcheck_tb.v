`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam integer CORE_RESET_CYCLES = 4;   // minimum rst_n length in clk cycles
  localparam integer RING_RESET_CYCLES = 4;   // minimum ring_rst_n length in ring_clk cycles
  localparam integer START_CYCLES = 8;        // core cycles run from the unknown state before reset
  localparam integer CHECK_RING_CYCLES = 300; // ring cycles checked after ring_rst_n is released
  localparam real CORE_HALF_NS = 0.4705;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 1.37;
  localparam integer REPORT_LIMIT = 10;

  // CLOCKS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // DEVICE
  // Every valid input is low and every data input is unknown, so no data may reach a control output.
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  wire s_coef_tready;
  wire s_cmd_ready;
  wire s_bits_ready;
  wire m_dec_valid;
  wire [39:0] m_dec_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [3:0] scan_out;

  maracaibo_rc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_coef_tvalid  (1'b0),
    .s_coef_tready  (s_coef_tready),
    .s_coef_tdata   (32'bx),
    .s_coef_tuser   (8'bx),
    .s_coef_tlast   (1'bx),
    .s_cmd_valid    (1'b0),
    .s_cmd_ready    (s_cmd_ready),
    .s_cmd_data     (48'bx),
    .s_bits_valid   (1'b0),
    .s_bits_ready   (s_bits_ready),
    .s_bits_data    (32'bx),
    .m_dec_valid    (m_dec_valid),
    .m_dec_ready    (1'b1),
    .m_dec_data     (m_dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'bx),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (4'bx),
    .scan_out       (scan_out)
  );

  // RESET SEQUENCE
  // Both resets are asserted together after the design has run from its unknown state, and each is released after
  // its minimum length on its own clock.
  reg core_checking = 1'b0;
  reg ring_checking = 1'b0;
  reg finished = 1'b0;

  initial begin
    repeat (START_CYCLES) @(negedge clk);
    $display("XCHECK before reset: ready s_coef %b s_cmd %b s_bits %b, valid m_dec %b ring_out %b", s_coef_tready,
             s_cmd_ready, s_bits_ready, m_dec_valid, ring_out_valid);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("XCHECK rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
        $display("XCHECK ring_rst_n released at %0.3f ns", $realtime);
      end
    join
    repeat (CHECK_RING_CYCLES) @(negedge ring_clk);
    finished = 1'b1;
  end

  // CHECKS
  // Outputs are sampled on the falling edge of their own clock, half a period after they last changed.
  integer core_cycles = 0;
  integer ring_cycles = 0;
  integer failures = 0;

  task report;
    input [8*16-1:0] name;
    begin
      failures = failures + 1;
      if (failures <= REPORT_LIMIT)
        $display("XCHECK unknown %0s at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking && !finished) begin
      core_cycles = core_cycles + 1;
      if (^s_coef_tready === 1'bx)
        report("s_coef_tready");
      if (^s_cmd_ready === 1'bx)
        report("s_cmd_ready");
      if (^s_bits_ready === 1'bx)
        report("s_bits_ready");
      if (^m_dec_valid === 1'bx)
        report("m_dec_valid");
      if (m_dec_valid === 1'b1 && ^m_dec_data === 1'bx)
        report("m_dec_data");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && !finished) begin
      ring_cycles = ring_cycles + 1;
      if (^ring_out_valid === 1'bx)
        report("ring_out_valid");
      if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx)
        report("ring_out_data");
    end
  end

  // RESULT
  initial begin
    wait (finished);
    $display("XCHECK checked %0d core cycles and %0d ring cycles", core_cycles, ring_cycles);
    $display("XCHECK at the end: ready s_coef %b s_cmd %b s_bits %b, valid m_dec %b ring_out %b", s_coef_tready, s_cmd_ready,
             s_bits_ready, m_dec_valid, ring_out_valid);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
