diff -ru a/rtl/rc_controller.v b/rtl/rc_controller.v
--- a/rtl/rc_controller.v	2026-12-26 03:22:37.379180727 +0000
+++ b/rtl/rc_controller.v	2026-12-26 03:22:43.228545192 +0000
@@ -1175,6 +1175,12 @@
                        recompute_issue | recompute_tree | recompute_add | delta_stage | count_book |
                        divide_stage;
 
+  // RATIO FLOOR
+  // A quotient below 0x1000 is written as 0x1000, so that the next frame
+  // never scales the row's estimates by less than a quarter.
+  wire        ratio_low = (div_ratio[15:12] == 4'd0);
+  wire [15:0] floored_ratio = ratio_low ? 16'h1000 : div_ratio;
+
   // OUTPUTS
   assign lane_sum_taken = taken_toggle;
   assign m_dec_valid = dec_valid_q;
@@ -1192,6 +1198,6 @@
   assign hist_wr_en = write_history;
   assign hist_wr_bank = book_parity;
   assign hist_wr_row = book_row;
-  assign hist_wr_ratio = div_ratio;
+  assign hist_wr_ratio = floored_ratio;
 
 endmodule
diff -ru a/rtl/rc_ring_node.v b/rtl/rc_ring_node.v
--- a/rtl/rc_ring_node.v	2026-12-26 03:22:37.379753871 +0000
+++ b/rtl/rc_ring_node.v	2026-12-26 03:22:37.574186497 +0000
@@ -27,7 +27,7 @@
   localparam [7:0] ADDR_FULLNESS     = 8'h10;
   localparam [7:0] ADDR_COUNTERS     = 8'h11;
 
-  localparam [31:0] ID_VALUE            = 32'h5243_0001;
+  localparam [31:0] ID_VALUE            = 32'h5243_0002;  // bits 7:0 metal revision
   localparam [31:0] WEIGHT0_RESET       = 32'h1010_1018;
   localparam [31:0] WEIGHT1_RESET       = 32'h1010_100C;
   localparam [8:0]  DEADZONE_RESET      = 9'd171;
