// Level statistics of a coefficient pair in reverse scan, in two stages.
module rc_level_stats (
  input         clk,
  input         rst,
  input         scan_en,
  input         level_valid,
  input  [13:0] level0,          // higher scan index, processed first
  input  [13:0] level1,
  input  [4:0]  last_cost0,      // last position cost if level0 is the last
  input  [4:0]  last_cost1,
  input  [2:0]  scan_pair,       // scan index of level0, bits 3:1
  input         group_first,
  input         group_last,
  input         block_first,
  input         block_last,
  input         row_last,
  output        count_valid,
  output [1:0]  nz_count,
  output [1:0]  gt1_count,
  output [1:0]  gt2_count,
  output [4:0]  sig_count,
  output        csbf_count,
  output [4:0]  last_count,
  output        blk_count,
  output        count_row_last,
  output [5:0]  rem_count        // one cycle after the other counts
);

  // RICE PARAMETER
  function [2:0] rice_update;
    input [2:0] rice;
    input [3:0] above;           // level > 3 << k for k = 0..3
    begin
      case (rice)
        3'd0:    rice_update = above[0] ? 3'd1 : 3'd0;
        3'd1:    rice_update = above[1] ? 3'd2 : 3'd1;
        3'd2:    rice_update = above[2] ? 3'd3 : 3'd2;
        3'd3:    rice_update = above[3] ? 3'd4 : 3'd3;
        default: rice_update = 3'd4;
      endcase
    end
  endfunction

  // REMAINDER LENGTH
  function [3:0] bit_length;
    input [13:0] value;
    integer k;
    begin
      bit_length = 4'd0;
      for (k = 0; k < 14; k = k + 1)
        if (value[k])
          bit_length = k[3:0] + 4'd1;
    end
  endfunction

  // An escape code (quotient q of 4 or more) costs 3 + 2 * bitlen(q - 3) + kr
  // bits. With tail = level - 3 - (3 << kr), bitlen(q - 3) is bitlen(tail) - kr,
  // so the rice stage registers the base 3 - kr (modulo 32) and the tail, and
  // the length stage needs no shifter in front of its priority encoder.
  function [4:0] length_base;
    input [13:0] level;
    input [2:0]  rice;
    reg   [13:0] excess;
    reg   [13:0] quotient;
    begin
      excess = level - 14'd3;
      quotient = excess >> rice;
      if (level < 14'd3)
        length_base = 5'd0;
      else if (quotient < 14'd4)
        length_base = {3'd0, quotient[1:0]} + 5'd1 + {2'd0, rice};
      else
        length_base = 5'd3 - {2'd0, rice};
    end
  endfunction

  function length_escape;
    input [13:0] level;
    input [2:0]  rice;
    begin
      length_escape = level >= (14'd3 + (14'd4 << rice));
    end
  endfunction

  // The five tails are formed before the Rice parameter settles.
  function [13:0] length_tail;
    input [13:0] level;
    input [2:0]  rice;
    begin
      case (rice)
        3'd0:    length_tail = level - 14'd6;
        3'd1:    length_tail = level - 14'd9;
        3'd2:    length_tail = level - 14'd15;
        3'd3:    length_tail = level - 14'd27;
        default: length_tail = level - 14'd51;
      endcase
    end
  endfunction

  // RICE CHAIN
  reg  [2:0] rice_reg;

  wire [3:0] above0 = {level0 > 14'd24, level0 > 14'd12, level0 > 14'd6, level0 > 14'd3};
  wire [3:0] above1 = {level1 > 14'd24, level1 > 14'd12, level1 > 14'd6, level1 > 14'd3};
  wire [2:0] rice0 = group_first ? 3'd0 : rice_reg;
  wire [2:0] rice1 = rice_update(rice0, above0);
  wire [2:0] rice_next = rice_update(rice1, above1);

  // LAST POSITION AND GROUP FLAGS
  reg found_reg;                 // last position seen in this block
  reg found_at_group_reg;        // last position seen before this group
  reg group_nonzero_reg;         // nonzero level seen in this group

  wire nonzero0 = |level0;
  wire nonzero1 = |level1;
  wire found_before = block_first ? 1'b0 : found_reg;
  wire group_after_last = group_first ? found_before : found_at_group_reg;
  wire group_nonzero = (group_first ? 1'b0 : group_nonzero_reg) | nonzero0 | nonzero1;
  wire last_at0 = ~found_before & nonzero0;
  wire last_at1 = ~found_before & ~nonzero0 & nonzero1;
  wire group_done = group_last & group_after_last;

  // Groups after the last position add 16 at their final pair. The group that
  // holds the last position adds its scan index instead, so the two never meet.
  wire [4:0] sig_next = (group_done & group_nonzero) ? 5'd16 :
                        (last_at0 | last_at1) ? {1'b0, scan_pair, last_at0} : 5'd0;
  wire       csbf_next = group_done & ~block_last;
  wire [4:0] last_next = last_at0 ? last_cost0 : last_at1 ? last_cost1 : 5'd0;

  wire [1:0] nz_next = {1'b0, nonzero0} + {1'b0, nonzero1};
  wire [1:0] gt1_next = {1'b0, level0 > 14'd1} + {1'b0, level1 > 14'd1};
  wire [1:0] gt2_next = {1'b0, level0 > 14'd2} + {1'b0, level1 > 14'd2};

  // RICE STAGE
  wire rice_load = level_valid | rst;
  wire length_base_clk;
  wire flag_clk;

  rc_clock_gate u_length_base_gate (
    .clk       (clk),
    .enable    (rice_load),
    .scan_en   (scan_en),
    .gated_clk (length_base_clk)
  );

  rc_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (rice_load),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  reg        rice_valid;
  reg [13:0] tail0_reg;
  reg [13:0] tail1_reg;
  reg [4:0]  base0_reg;
  reg [4:0]  base1_reg;
  reg        escape0_reg;
  reg        escape1_reg;
  reg [1:0]  nz_reg;
  reg [1:0]  gt1_reg;
  reg [1:0]  gt2_reg;
  reg [4:0]  sig_reg;
  reg        csbf_reg;
  reg [4:0]  last_reg;
  reg        blk_reg;
  reg        row_last_reg;

  always @(posedge clk) begin
    if (rst)
      rice_valid <= 1'b0;
    else
      rice_valid <= level_valid;
  end

  always @(posedge length_base_clk) begin
    tail0_reg <= length_tail(level0, rice0);
    tail1_reg <= length_tail(level1, rice1);
    base0_reg <= length_base(level0, rice0);
    base1_reg <= length_base(level1, rice1);
    escape0_reg <= length_escape(level0, rice0);
    escape1_reg <= length_escape(level1, rice1);
  end

  // The serial state clears on reset so that a block cut short by a reset
  // leaves nothing behind.
  always @(posedge flag_clk) begin
    if (rst) begin
      rice_reg <= 3'd0;
      found_reg <= 1'b0;
      found_at_group_reg <= 1'b0;
      group_nonzero_reg <= 1'b0;
    end else begin
      rice_reg <= rice_next;
      found_reg <= found_before | nonzero0 | nonzero1;
      found_at_group_reg <= group_after_last;
      group_nonzero_reg <= group_nonzero;
    end
  end

  always @(posedge flag_clk) begin
    nz_reg <= nz_next;
    gt1_reg <= gt1_next;
    gt2_reg <= gt2_next;
    sig_reg <= sig_next;
    csbf_reg <= csbf_next;
    last_reg <= last_next;
    blk_reg <= block_last;
    row_last_reg <= row_last;
  end

  // LENGTH STAGE
  wire [4:0] escape0_bits = escape0_reg ? {bit_length(tail0_reg), 1'b0} : 5'd0;
  wire [4:0] escape1_bits = escape1_reg ? {bit_length(tail1_reg), 1'b0} : 5'd0;
  wire [4:0] length0 = base0_reg + escape0_bits;
  wire [4:0] length1 = base1_reg + escape1_bits;
  wire [5:0] rem_next = {1'b0, length0} + {1'b0, length1};

  wire length_load = rice_valid | rst;
  wire length_clk;

  rc_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (length_load),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  reg [5:0] rem_reg;

  always @(posedge length_clk) begin
    rem_reg <= rem_next;
  end

  assign count_valid = rice_valid;
  assign nz_count = nz_reg;
  assign gt1_count = gt1_reg;
  assign gt2_count = gt2_reg;
  assign sig_count = sig_reg;
  assign csbf_count = csbf_reg;
  assign last_count = last_reg;
  assign blk_count = blk_reg;
  assign count_row_last = row_last_reg;
  assign rem_count = rem_reg;

endmodule
