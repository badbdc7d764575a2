Release 1.3 change of the feedback unit: a block issues only while no bypass
entry is seven or more epochs older than it, one epoch sooner than before.
The write engine starts an entry of epoch e only while the last block to make
its last map read is at most e + 6, so an unwritten entry of epoch e now holds
block e + 7, whose last map read would otherwise close the engine's window on
the entry and stop both for good (design review DR-33, specification 4.4).
The build applies this patch with patch -p1 to a copy of the frozen RTL, after
the generation-wrap patch of release 1.1.
diff --git a/rtl/ibc_fb.v b/rtl/ibc_fb.v
--- a/rtl/ibc_fb.v
+++ b/rtl/ibc_fb.v
@@ -442,11 +442,20 @@
   wire [3:0] age_block = issue_valid ? next_block_plus : next_block;
   reg  [7:0] bypass_aged;
 
+  // A block issues only while no entry is seven or more epochs older than it:
+  // the age is taken against the block after it. The write engine starts an
+  // entry of epoch e only while the last block to make its last map read is
+  // at most e + 6, so an unwritten entry of epoch e now holds block e + 7,
+  // and that block's last map read can no longer close the engine's window
+  // on the entry (DR-33). An entry is never later than the block, so the
+  // compare holds for every age that can occur.
+  wire [3:0] age_limit = age_block + 4'd1;
+
   always @* begin : age_check
     integer t;
 
     for (t = 0; t < 8; t = t + 1) begin
-      bypass_aged[t] = bypass_valid[t] && ((age_block - bypass_epoch[t*4 +: 4]) >= 4'd8);
+      bypass_aged[t] = bypass_valid[t] && ((age_limit - bypass_epoch[t*4 +: 4]) >= 4'd8);
     end
   end
 
