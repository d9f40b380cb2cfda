// Miter of rc_history against a mutant copy, both fed the same inputs.
module history_miter #(
  parameter MASKED = 1,     // compare rd_ratio only where rd_hit is asserted
  parameter ORDERED = 0,    // assume the controller's write order
  parameter STRENGTHEN = 1, // add the internal assertions that make induction close
  parameter COVER = 0       // reach the cases that the proofs are about
) (
  input        clk,
  input        rst,
  input        clear_all,
  input        clear_bank_en,
  input        clear_bank,
  input        rd_en,
  input        rd_bank,
  input  [7:0] rd_row,
  input        wr_en,
  input        wr_bank,
  input  [7:0] wr_row,
  input [15:0] wr_ratio
);

  // Held low. At RTL, shift only opens the clock gates and keeps the SRAMs
  // idle, so both copies would read unknown words.
  wire scan_en = 1'b0;

  // SRAM CONTENT
  // One row of each bank is followed, the same in both copies, and starts
  // from the same arbitrary word.
  (* anyconst *) reg [7:0]  tracked_row;
  (* anyconst *) reg [63:0] tracked_start0;
  (* anyconst *) reg [63:0] tracked_start1;

  // DESIGNS
  wire        original_hit;
  wire [15:0] original_ratio;
  wire        mutant_hit;
  wire [15:0] mutant_ratio;

  rc_history u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear_all     (clear_all),
    .clear_bank_en (clear_bank_en),
    .clear_bank    (clear_bank),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_hit        (original_hit),
    .rd_ratio      (original_ratio),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_ratio      (wr_ratio)
  );

  rc_history_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear_all     (clear_all),
    .clear_bank_en (clear_bank_en),
    .clear_bank    (clear_bank),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_hit        (mutant_hit),
    .rd_ratio      (mutant_ratio),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_ratio      (wr_ratio)
  );

  // PROBES
  // Tied to the registers of each copy after flattening
  (* keep *) wire        original_held_valid;
  (* keep *) wire        original_held_bank;
  (* keep *) wire [7:0]  original_held_row;
  (* keep *) wire [15:0] original_held_ratio;
  (* keep *) wire [8:0]  original_rows0;
  (* keep *) wire [8:0]  original_rows1;
  (* keep *) wire        original_read_valid;
  (* keep *) wire        original_read_bank;
  (* keep *) wire        original_read_hit;
  (* keep *) wire [63:0] original_word0;
  (* keep *) wire [63:0] original_word1;
  (* keep *) wire [63:0] original_data0;
  (* keep *) wire [63:0] original_data1;

  (* keep *) wire        mutant_held_valid;
  (* keep *) wire        mutant_held_bank;
  (* keep *) wire [7:0]  mutant_held_row;
  (* keep *) wire [15:0] mutant_held_ratio;
  (* keep *) wire [8:0]  mutant_rows0;
  (* keep *) wire [8:0]  mutant_rows1;
  (* keep *) wire        mutant_read_valid;
  (* keep *) wire        mutant_read_bank;
  (* keep *) wire        mutant_read_hit;
  (* keep *) wire [63:0] mutant_word0;
  (* keep *) wire [63:0] mutant_word1;
  (* keep *) wire [63:0] mutant_data0;
  (* keep *) wire [63:0] mutant_data1;

  // RESULT SOURCE
  // The result registers load two edges after a read. Their ratio is
  // compared only when it came from the tracked row, or from reset.
  reg read_pending;
  reg read_tracked;
  reg result_tracked;

  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      result_tracked <= 1'b1;
    end else begin
      read_pending <= rd_en;
      if (read_pending)
        result_tracked <= read_tracked;
    end
    read_tracked <= rd_row == tracked_row;
  end

  // CHECKS
  // Both copies power up in the same arbitrary state. The first edge must
  // reset them, and the outputs are compared from then on. The held write
  // is the only state that can reach an SRAM during that reset cycle.
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  // A word may differ between the copies only above the bank's written-row
  // count, where a read misses
  wire word0_same = original_word0[15:0] == mutant_word0[15:0];
  wire word1_same = original_word1[15:0] == mutant_word1[15:0];
  wire word0_agrees;
  wire word1_agrees;
  wire data_checked;
  wire ratio_checked;

  generate
    if (MASKED) begin : g_masked
      assign word0_agrees = word0_same | ({1'b0, tracked_row} >= original_rows0);
      assign word1_agrees = word1_same | ({1'b0, tracked_row} >= original_rows1);
      assign data_checked = read_pending & read_tracked & original_read_hit;
      assign ratio_checked = result_tracked & original_hit;
    end else begin : g_exact
      assign word0_agrees = word0_same;
      assign word1_agrees = word1_same;
      assign data_checked = read_pending & read_tracked;
      assign ratio_checked = result_tracked;
    end
  endgenerate

  always @(*) begin
    if (!started) begin
      assume (rst);
      assume (original_held_valid == mutant_held_valid);
      assume (original_held_bank == mutant_held_bank);
      assume (original_held_row == mutant_held_row);
      assume (original_held_ratio == mutant_held_ratio);
    end

    if (started) begin
      assert (original_hit == mutant_hit);
      if (ratio_checked)
        assert (original_ratio == mutant_ratio);
    end
  end

  // WRITE ORDER
  // What the controller is taken to guarantee: no write in a cycle that
  // clears its bank, writes at least three cycles apart, no two reads in a
  // row, and each bank written in row order from 0 after a reset or a clear.
  reg [8:0] issued0;
  reg [8:0] issued1;
  reg       write_last;
  reg       write_before;
  reg       read_last;

  wire clears0 = clear_all | (clear_bank_en & ~clear_bank);
  wire clears1 = clear_all | (clear_bank_en & clear_bank);

  always @(posedge clk) begin
    if (rst | clears0)
      issued0 <= 9'd0;
    else if (wr_en & ~wr_bank)
      issued0 <= issued0 + 9'd1;

    if (rst | clears1)
      issued1 <= 9'd0;
    else if (wr_en & wr_bank)
      issued1 <= issued1 + 9'd1;

    write_last <= wr_en;
    write_before <= write_last;
    read_last <= rd_en;
  end

  generate
    if (ORDERED) begin : g_ordered
      always @(*) begin
        if (started) begin
          if (wr_en) begin
            assume (wr_bank ? !clears1 : !clears0);
            assume (!write_last && !write_before);
            assume ({1'b0, wr_row} == (wr_bank ? issued1 : issued0));
          end
          if (rd_en)
            assume (!read_last);
        end
      end

      if (STRENGTHEN) begin : g_count
        wire pending0 = original_held_valid & ~original_held_bank;
        wire pending1 = original_held_valid & original_held_bank;

        always @(*) begin
          if (started) begin
            assert (original_rows0 + {8'd0, pending0} == issued0);
            assert (original_rows1 + {8'd0, pending1} == issued1);
            if (original_held_valid)
              assert (write_last);
          end
        end
      end
    end
  endgenerate

  // REACHED CASES
  generate
    if (COVER) begin : g_cover
      always @(*) begin
        if (started)
          cover (read_pending && read_tracked && original_read_hit && original_read_bank &&
                 original_rows1 >= 9'd3);
      end

      // Only a write that the original drops can make the copies differ
      if (!ORDERED) begin : g_differ
        always @(*) begin
          if (started)
            cover (!word0_same || !word1_same);
        end
      end
    end
  endgenerate

  // INDUCTION STRENGTHENING
  generate
    if (STRENGTHEN) begin : g_strengthen
      always @(*) begin
        if (started) begin
          assert (original_held_valid == mutant_held_valid);
          assert (original_held_bank == mutant_held_bank);
          assert (original_held_row == mutant_held_row);
          assert (original_held_ratio == mutant_held_ratio);
          assert (original_rows0 == mutant_rows0);
          assert (original_rows1 == mutant_rows1);
          assert (original_read_valid == read_pending);
          assert (mutant_read_valid == read_pending);
          assert (original_read_bank == mutant_read_bank);
          assert (original_read_hit == mutant_read_hit);
          assert (word0_agrees);
          assert (word1_agrees);
          if (data_checked && !original_read_bank)
            assert (original_data0[15:0] == mutant_data0[15:0]);
          if (data_checked && original_read_bank)
            assert (original_data1[15:0] == mutant_data1[15:0]);
        end
      end
    end
  endgenerate

endmodule
