// Configuration and status crossing between ring_clk and clk over one four-phase handshake.
module rc_config_cdc (
  input          clk,
  input          region_clk,    // control region, for the received and active sets
  input          region_enabled,
  output         region_open,
  input          rst,
  input          ring_clk,
  input          ring_rst,
  input          scan_en,
  input  [132:0] shadow_config,
  output [63:0]  ring_status,
  input  [63:0]  core_status,
  output         config_valid,
  input          frame_start,
  output [132:0] config_active
);

  // Register reset values, in shadow_config order
  localparam [132:0] CONFIG_RESET = {4'd3, 28'd1000000, 28'd2000000, 9'd171, 32'h1010_100C, 32'h1010_1018};

  // HANDSHAKE, CORE SIDE
  wire       ack_sync;
  reg        req;
  reg  [4:0] quiet_count;
  reg        valid;

  // The received set is in the control region, so the copy and the drop of
  // the request wait for an edge that reaches it.
  wire quiet = &quiet_count;
  wire raise = ~req & ~ack_sync & quiet;
  wire copy  = req & ack_sync & region_enabled;

  // The request stays low for 31 clk cycles (29 ns) after it falls or after reset. The ring
  // side can act on the old request for up to two ring_clk cycles, so a request cut short by
  // rst is never answered after status_hold has reloaded.
  always @(posedge clk) begin
    if (rst || req)
      quiet_count <= 5'd0;
    else if (!quiet)
      quiet_count <= quiet_count + 5'd1;
  end

  always @(posedge clk) begin
    if (rst)
      req <= 1'b0;
    else if (raise)
      req <= 1'b1;
    else if (copy)
      req <= 1'b0;
  end

  always @(posedge region_clk) begin
    if (rst)
      valid <= 1'b0;
    else if (copy)
      valid <= 1'b1;
  end

  assign config_valid = valid;

  // HANDSHAKE, RING SIDE
  wire req_sync;
  reg  ack;

  always @(posedge ring_clk) begin
    if (ring_rst)
      ack <= 1'b0;
    else
      ack <= req_sync;
  end

  // SYNCHRONIZERS
  rc_sync u_req_sync (
    .clk (ring_clk),
    .d   (req),
    .q   (req_sync)
  );

  rc_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // LOAD ENABLES
  // config_hold also follows the shadow registers during ring reset while ack is low, so it
  // holds the reset values when the ring side leaves reset even if a request is waiting.
  wire hold_load     = ~ack & (~req_sync | ring_rst);
  wire status_take   = ring_rst | (req_sync & ~ack);
  wire status_load   = ~rst & raise;
  wire received_load = ~rst & copy;
  wire active_load   = rst | (frame_start & valid);

  // CONFIGURATION BANKS
  // Each bank is split by register fields to keep about 32 flops on a clock gate.
  wire [132:0] active;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_config
      localparam integer LOW  = (slice == 0) ? 0  : (slice == 1) ? 32 : (slice == 2) ? 64  : 101;
      localparam integer HIGH = (slice == 0) ? 31 : (slice == 1) ? 63 : (slice == 2) ? 100 : 132;

      wire hold_clk;
      wire received_clk;
      wire active_clk;

      reg [HIGH-LOW:0] config_hold;
      reg [HIGH-LOW:0] received_bits;
      reg [HIGH-LOW:0] active_bits;

      rc_clock_gate u_hold_gate (
        .clk       (ring_clk),
        .enable    (hold_load),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
      );

      rc_clock_gate u_received_gate (
        .clk       (region_clk),
        .enable    (received_load),
        .scan_en   (scan_en),
        .gated_clk (received_clk)
      );

      rc_clock_gate u_active_gate (
        .clk       (region_clk),
        .enable    (active_load),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
      );

      always @(posedge hold_clk) begin
        config_hold <= shadow_config[HIGH:LOW];
      end

      always @(posedge received_clk) begin
        received_bits <= config_hold;
      end

      always @(posedge active_clk) begin
        if (rst)
          active_bits <= CONFIG_RESET[HIGH:LOW];
        else
          active_bits <= received_bits;
      end

      assign active[HIGH:LOW] = active_bits;
    end
  endgenerate

  assign region_open = req & ack_sync;
  assign config_active = active;

  // STATUS BANKS
  wire [63:0] status_ring;

  generate
    for (slice = 0; slice < 2; slice = slice + 1) begin : g_status
      wire hold_clk;
      wire take_clk;

      reg [31:0] status_hold;
      reg [31:0] status_taken;

      rc_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (status_load),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
      );

      rc_clock_gate u_take_gate (
        .clk       (ring_clk),
        .enable    (status_take),
        .scan_en   (scan_en),
        .gated_clk (take_clk)
      );

      always @(posedge hold_clk) begin
        status_hold <= core_status[slice*32 +: 32];
      end

      always @(posedge take_clk) begin
        if (ring_rst)
          status_taken <= 32'd0;
        else
          status_taken <= status_hold;
      end

      assign status_ring[slice*32 +: 32] = status_taken;
    end
  endgenerate

  assign ring_status = status_ring;

endmodule
