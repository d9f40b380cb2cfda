// Restoring divider for the history ratio, one quotient bit a cycle.
module rc_ratio_div (
  input         clk,
  input         rst,
  input         scan_en,
  input         start,
  input  [21:0] count,
  input  [31:0] estimate,
  output        done,
  output [15:0] ratio
);

  // SPECIAL CASES
  // The quotient of count * 2^18 / estimate reaches 2^16 exactly when
  // count * 4 >= estimate, so that test alone decides saturation.
  wire        estimate_zero = (estimate == 32'd0);
  wire        saturate = ({8'd0, count, 2'b00} >= estimate);
  wire        direct = estimate_zero | saturate;
  wire [15:0] direct_ratio = estimate_zero ? 16'h4000 : 16'hFFFF;

  // CONTROL
  reg       busy;
  reg       done_q;
  reg [3:0] bit_index;

  wire last_bit = busy & (bit_index == 4'd15);

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done_q <= 1'b0;
    end else begin
      busy <= (start & ~direct) | (busy & ~last_bit);
      done_q <= (start & direct) | last_bit;
    end
  end

  // DATAPATH
  wire divisor_clk;
  wire datapath_clk;

  rc_clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    (start | rst),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  rc_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (start | busy | rst),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  reg [31:0] divisor;
  reg [31:0] remainder;
  reg [15:0] quotient;

  // The remainder stays below the divisor, so its shifted value fits in 33
  // bits. The borrow of one subtraction gives the quotient bit.
  wire [32:0] shifted = {remainder, 1'b0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [33:0] reduced = {1'b0, shifted} - {2'b00, divisor};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        quotient_bit = ~reduced[33];

  always @(posedge divisor_clk) begin
    if (rst)
      divisor <= 32'd0;
    else
      divisor <= estimate;
  end

  always @(posedge datapath_clk) begin
    if (rst) begin
      remainder <= 32'd0;
      quotient <= 16'd0;
      bit_index <= 4'd0;
    end else if (start) begin
      remainder <= {8'd0, count, 2'b00};
      quotient <= direct_ratio;
      bit_index <= 4'd0;
    end else begin
      remainder <= quotient_bit ? reduced[31:0] : shifted[31:0];
      quotient <= {quotient[14:0], quotient_bit};
      bit_index <= bit_index + 4'd1;
    end
  end

  assign done = done_q;
  assign ratio = quotient;

endmodule
