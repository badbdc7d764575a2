Release 1.1 change of the feedback unit: a row-start word leaves the feedback
queue only while the write engine has no bypass entry left to start, or the
entry that it started last holds the current generation (design review DR-21,
specification 4.3). The generation of the last start is reset with the
generation counter. The build applies this patch with patch -p1 to a copy of
the frozen RTL.
diff --git a/rtl/ibc_fb.v b/rtl/ibc_fb.v
index 8205287..f1fb185 100644
--- a/rtl/ibc_fb.v
+++ b/rtl/ibc_fb.v
@@ -103,6 +103,7 @@ module ibc_fb (
   wire [16*WORD_BITS-1:0] queue_flat;
   wire                  queue_push;
   wire                  queue_pop;
+  wire                  row_hold;
 
   assign queue_push = port_valid && (queue_count != 5'd16);
 
@@ -180,7 +181,7 @@ module ibc_fb (
   wire [3:0] next_block_plus = next_block + 4'd1;
   wire       epoch_open      = (next_block == head_epoch) || (issue_valid && (next_block_plus == head_epoch));
 
-  assign queue_pop = (queue_count != 5'd0) && first_header_known && (bypass_count != 4'd8) && epoch_open;
+  assign queue_pop = (queue_count != 5'd0) && first_header_known && (bypass_count != 4'd8) && epoch_open && !row_hold;
 
   // The scheduler counts this pulse in a register, so the word has taken
   // effect before any block can issue on it
@@ -624,6 +625,15 @@ module ibc_fb (
   reg  [31:0] write_full_cols;
   reg  [3:0]  write_full_rows;
 
+  // A row-start word leaves the queue only while the write engine has no
+  // entry left to start, or the entry that it started last holds the current
+  // generation. The entries that it has still to write are then of this
+  // generation or the one before, so the entries and tiles that a block can
+  // see span at most four generations and the two-bit tag cannot wrap
+  // (DR-21). The generation of the last start is reset with the generation
+  // counter, so the rule holds nothing before the first start.
+  assign row_hold = head_row && pick_valid && (write_tag[2:1] != generation);
+
   always @(posedge clk) begin
     if (rst) begin
       write_valid <= 1'b0;
@@ -648,6 +658,9 @@ module ibc_fb (
         write_full_rows <= 4'd0;
       end
     end
+    if (rst) begin
+      write_tag[2:1] <= 2'd0;
+    end
   end
 
   reg  [127:0] tile_valid;
