// Formal model of fakeram_256x64 that keeps exactly one word.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  // Left undriven here and tied to the miter's own constants after flattening,
  // so that both copies of a bank keep the same row with the same start value
  (* keep *) wire [7:0]  tracked_row;
  (* keep *) wire [63:0] tracked_start;

  (* anyseq *) reg [63:0] other_word;

  reg        tracked_written = 1'b0;
  reg [63:0] tracked_word;

  wire        tracked = addr_in == tracked_row;
  wire [63:0] tracked_value = tracked_written ? tracked_word : tracked_start;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in && tracked) begin
        tracked_word <= wd_in;
        tracked_written <= 1'b1;
      end
      rd_out <= tracked ? tracked_value : other_word;
    end else begin
      rd_out <= other_word;
    end
  end

endmodule
