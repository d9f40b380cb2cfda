// Bound on the frame QP that the frame command unit gives the lanes.
module frame_qp #(
  parameter LIMIT = 51
) (
  input        clk,
  input        region_clk,
  input        region_enabled,
  input        rst,
  input        scan_en,
  input        s_cmd_valid,
  input [47:0] s_cmd_data,
  input        config_valid,
  input        frame_begin,
  input        frame_request
);

  wire        frame_start;
  wire [5:0]  base_qp;

  rc_frame_cmd u_frame_cmd (
    .clk                (clk),
    .region_clk         (region_clk),
    .region_enabled     (region_enabled),
    .region_open        (),
    .rst                (rst),
    .scan_en            (scan_en),
    .s_cmd_valid        (s_cmd_valid),
    .s_cmd_ready        (),
    .s_cmd_data         (s_cmd_data),
    .config_valid       (config_valid),
    .frame_begin        (frame_begin),
    .frame_request      (frame_request),
    .frame_start        (frame_start),
    .cmd_pending        (),
    .width_m1_pending   (),
    .height8_m1_pending (),
    .base_qp            (base_qp),
    .row_target         (),
    .rows               (),
    .last_row_target    (),
    .epoch              (),
    .parity             (),
    .hist_clear         (),
    .frame_count        ()
  );

  // RESET SEEN
  // A copy of the unit's own gate for the active set, so that the bound is
  // asserted from the first edge that reaches the register in reset. Both
  // clocks toggle freely, which covers every pattern of region gating.
  wire probe_clk;

  rc_clock_gate u_probe_gate (
    .clk       (region_clk),
    .enable    (frame_start | rst),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  reg cleared = 1'b0;

  always @(posedge probe_clk) begin
    if (rst)
      cleared <= 1'b1;
  end

  always @(*) begin
    if (cleared)
      assert (base_qp <= LIMIT);
  end

endmodule
