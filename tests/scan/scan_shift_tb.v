`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 4;
  localparam integer CHECKED_BITS = 160;  // bits compared at each scan_out
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 2.3;

  // CLOCKS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // DEVICE
  wire [3:0] scan_in;
  wire [3:0] scan_out;
  wire [39:0] m_dec_data;
  wire [7:0] ring_out_data;
  wire s_coef_tready;
  wire s_cmd_ready;
  wire s_bits_ready;
  wire m_dec_valid;
  wire ring_out_valid;

  maracaibo_rc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_coef_tvalid  (1'b0),
    .s_coef_tready  (s_coef_tready),
    .s_coef_tdata   (32'd0),
    .s_coef_tuser   (8'd0),
    .s_coef_tlast   (1'b0),
    .s_cmd_valid    (1'b0),
    .s_cmd_ready    (s_cmd_ready),
    .s_cmd_data     (48'd0),
    .s_bits_valid   (1'b0),
    .s_bits_ready   (s_bits_ready),
    .s_bits_data    (32'd0),
    .m_dec_valid    (m_dec_valid),
    .m_dec_ready    (1'b0),
    .m_dec_data     (m_dec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // The first 16 bits are 0011 repeated, so that every flop takes each of the four transitions. The rest is a
  // hash of the chain and the bit index, so that a chain one flop short or long fails within a few bits.
  function pattern_bit;
    input integer chain;
    input integer index;
    reg [31:0] hash;
    begin
      if (index < 16) begin
        pattern_bit = index[1];
      end else begin
        hash = index * 32'h9E37_79B1 + chain * 32'h85EB_CA6B;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B_3C6D;
        hash = hash ^ (hash >> 12);
        pattern_bit = hash[7];
      end
    end
  endfunction

  // CHAIN SETTINGS
  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  reg settings_read = 1'b0;

  reg [8*16-1:0] plusarg;
  integer chain;
  integer value;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(plusarg, "length%0d=%%d", chain);
      if (!$value$plusargs(plusarg, value)) begin
        $display("SCAN FAIL missing +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(plusarg, "parity%0d=%%d", chain);
      if (!$value$plusargs(plusarg, value)) begin
        $display("SCAN FAIL missing +parity%0d", chain);
        $finish;
      end
      parity[chain] = value;
    end
    settings_read = 1'b1;
  end

  // SHIFT AND COMPARE
  // Each chain drives its scan input and samples its scan output on the falling edge of its own clock. After n
  // rising edges the output holds bit n - length.
  wire [CHAINS-1:0] done;
  wire [CHAINS-1:0] failed;

  genvar index;
  generate
    for (index = 0; index < CHAINS; index = index + 1) begin : g_chain
      wire chain_clk = (index == CHAINS - 1) ? ring_clk : clk;
      integer edges = 0;
      integer errors = 0;
      integer checked = 0;
      integer first_error = 0;
      reg finished = 1'b0;
      reg expected;
      reg drive;

      initial
        drive = pattern_bit(index, 0);

      assign scan_in[index] = drive;
      assign done[index] = finished;
      assign failed[index] = errors != 0;

      always @(posedge chain_clk)
        edges <= edges + 1;

      always @(negedge chain_clk) begin
        if (settings_read && !finished) begin
          if (edges >= length[index]) begin
            expected = pattern_bit(index, edges - length[index]) ^ (parity[index] != 0);
            if (scan_out[index] !== expected) begin
              if (errors == 0)
                first_error = edges - length[index];
              errors = errors + 1;
            end
            checked = checked + 1;
          end
          if (checked == CHECKED_BITS) begin
            finished <= 1'b1;
            if (errors == 0)
              $display("SCAN chain %0d PASS length %0d parity %0d checked %0d", index, length[index],
                       parity[index], checked);
            else
              $display("SCAN chain %0d FAIL length %0d parity %0d checked %0d errors %0d first at bit %0d", index,
                       length[index], parity[index], checked, errors, first_error);
          end
          drive <= pattern_bit(index, edges);
        end
      end
    end
  endgenerate

  // RESULT
  initial begin
    wait (&done);
    #1;
    $display("SCAN %s at %0t ns", |failed ? "FAIL" : "PASS", $time);
    $finish;
  end

endmodule
