// Correction-ratio history in two SRAM banks with written-row counts.
module rc_history (
  input         clk,
  input         rst,
  input         scan_en,
  input         clear_all,
  input         clear_bank_en,
  input         clear_bank,
  input         rd_en,
  input         rd_bank,
  input  [7:0]  rd_row,
  output        rd_hit,
  output [15:0] rd_ratio,
  input         wr_en,
  input         wr_bank,
  input  [7:0]  wr_row,
  input  [15:0] wr_ratio
);

  // WRITE SCHEDULING
  // A write that meets a read of its own bank is held for one cycle. The
  // read then sees the old word and the old count, as a read in the cycle
  // before the write would have.
  reg        held_valid;
  reg        held_bank;
  reg [7:0]  held_row;
  reg [15:0] held_ratio;

  wire        write_request = wr_en | held_valid;
  wire        write_bank = held_valid ? held_bank : wr_bank;
  wire [7:0]  write_row = held_valid ? held_row : wr_row;
  wire [15:0] write_ratio = held_valid ? held_ratio : wr_ratio;

  wire write_cleared = clear_all | (clear_bank_en & (clear_bank == write_bank));
  wire write_blocked = rd_en & (rd_bank == write_bank);
  wire write_hold = write_request & write_blocked & ~write_cleared;
  wire write_now = write_request & ~write_blocked & ~write_cleared;

  wire held_clk;

  rc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (write_hold | rst),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always @(posedge held_clk) begin
    if (rst) begin
      held_bank <= 1'b0;
      held_row <= 8'd0;
      held_ratio <= 16'd0;
    end else begin
      held_bank <= write_bank;
      held_row <= write_row;
      held_ratio <= write_ratio;
    end
  end

  always @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= write_hold;
  end

  // WRITTEN-ROW COUNTS
  reg [8:0] written_rows0;
  reg [8:0] written_rows1;

  wire count_clk;

  rc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (clear_all | clear_bank_en | write_now | rst),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  wire clear0 = clear_all | (clear_bank_en & ~clear_bank);
  wire clear1 = clear_all | (clear_bank_en & clear_bank);
  wire extend0 = write_now & ~write_bank & ({1'b0, write_row} == written_rows0);
  wire extend1 = write_now & write_bank & ({1'b0, write_row} == written_rows1);

  always @(posedge count_clk) begin
    if (rst | clear0)
      written_rows0 <= 9'd0;
    else if (extend0)
      written_rows0 <= written_rows0 + 9'd1;

    if (rst | clear1)
      written_rows1 <= 9'd0;
    else if (extend1)
      written_rows1 <= written_rows1 + 9'd1;
  end

  // BANKS
  wire        read0 = rd_en & ~rd_bank;
  wire        read1 = rd_en & rd_bank;
  wire        write0 = write_now & ~write_bank;
  wire        write1 = write_now & write_bank;
  wire [63:0] write_word = {48'd0, write_ratio};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  rc_sram u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (read0 | write0),
    .we      (write0),
    .addr    (read0 ? rd_row : write_row),
    .wdata   (write_word),
    .rdata   (bank0_data)
  );

  rc_sram u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (read1 | write1),
    .we      (write1),
    .addr    (read1 ? rd_row : write_row),
    .wdata   (write_word),
    .rdata   (bank1_data)
  );

  // READ RESULT
  wire [8:0] read_limit = rd_bank ? written_rows1 : written_rows0;

  reg read_valid;
  reg read_bank;
  reg read_hit;

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      read_hit <= 1'b0;
    end else begin
      read_valid <= rd_en;
      read_bank <= rd_bank;
      read_hit <= ({1'b0, rd_row} < read_limit);
    end
  end

  wire result_clk;

  rc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (read_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  reg        result_hit;
  reg [15:0] result_ratio;

  // Only bits 15:0 of a word carry the ratio
  always @(posedge result_clk) begin
    if (rst) begin
      result_hit <= 1'b0;
      result_ratio <= 16'd0;
    end else begin
      result_hit <= read_hit;
      result_ratio <= read_bank ? bank1_data[15:0] : bank0_data[15:0];
    end
  end

  assign rd_hit = result_hit;
  assign rd_ratio = result_ratio;

endmodule
