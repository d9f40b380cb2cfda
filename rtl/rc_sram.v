// 256 x 64 single-port SRAM with its own clock gate.
module rc_sram (
  input         clk,
  input         scan_en,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  wire sram_clk;

  rc_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  // Held low in shift so that scan patterns never write the array
  wire ce_in = ce & ~scan_en;

  fakeram_256x64 u_ram (
    .clk     (sram_clk),
    .ce_in   (ce_in),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
