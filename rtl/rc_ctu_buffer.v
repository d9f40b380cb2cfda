// One CTU buffer: two SRAM banks that are read together and written one at a time.
module rc_ctu_buffer (
  input          clk,
  input          read_clk,      // lanes region, for the read-data register
  input          rst,
  input          scan_en,
  input          wr_en,
  input          wr_bank,
  input  [7:0]   wr_addr,
  input  [63:0]  wr_data,
  input          rd_en,
  input  [7:0]   rd_addr,
  output [127:0] rd_data        // {bank 1, bank 0}, valid from the second cycle after rd_en
);

  // BANK SELECT
  // A write wins over a read of the same bank. The reader never reads a buffer
  // in a cycle that writes it, so this only settles the priority.
  wire write0 = wr_en & ~wr_bank;
  wire write1 = wr_en & wr_bank;

  wire [7:0] addr0 = write0 ? wr_addr : rd_addr;
  wire [7:0] addr1 = write1 ? wr_addr : rd_addr;

  wire [63:0] sram_data0;
  wire [63:0] sram_data1;

  // BANKS
  rc_sram u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write0 | rd_en),
    .we      (write0),
    .addr    (addr0),
    .wdata   (wr_data),
    .rdata   (sram_data0)
  );

  rc_sram u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write1 | rd_en),
    .we      (write1),
    .addr    (addr1),
    .wdata   (wr_data),
    .rdata   (sram_data1)
  );

  // READ DATA REGISTER
  // The macro output is X after a cycle without a read, so the register loads
  // only in the cycle after a read and then holds until the next one.
  reg capture;

  always @(posedge read_clk) begin
    if (rst)
      capture <= 1'b0;
    else
      capture <= rd_en;
  end

  wire         capture_load = capture | rst;
  wire [127:0] sram_word = {sram_data1, sram_data0};

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_read
      wire       slice_clk;
      reg [31:0] data_reg;

      rc_clock_gate u_gate (
        .clk       (read_clk),
        .enable    (capture_load),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      always @(posedge slice_clk) begin
        data_reg <= sram_word[slice * 32 +: 32];
      end

      assign rd_data[slice * 32 +: 32] = data_reg;
    end
  endgenerate

endmodule
