Release 1.7 change of the bank wrapper, for the derivative with register-file
banks (specification, section 13, "Derivative with register-file banks"): each
64 x 256 bank is built from four 64 x 64 two-port register files, u_slice0 to
u_slice3, slice j holding candidate slot j (bits 64j+63 to 64j) of each word.
The wrapper keeps its single-port interface: a cycle with the bank enabled is
a write when write_enable is set, which drives the write ports of all four
slices, and a read otherwise, which drives their read ports. The ring, its
interleave, the read priority and the wait of a colliding write are
unchanged, so no slice is read and written in one cycle, which an assertion
in the wrapper holds in simulation. Each slice clock pin (rclk, wclk) has an
SRAM clock gate of its own, enabled by the enable that the pin samples at the
same edge, with scan_en as the test enable (design review DR-56).
The build applies this patch with patch -p1 to a copy of rtl/, after the
SRAM clock gate patch.
diff -ruN a/rtl/ibc_sram_sp_64x256.v b/rtl/ibc_sram_sp_64x256.v
--- a/rtl/ibc_sram_sp_64x256.v	2026-12-22 14:43:57.318411122 +0000
+++ b/rtl/ibc_sram_sp_64x256.v	2026-12-22 14:44:51.337981549 +0000
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// ibc_sram_sp_64x256.v : wrapper of the 64x256 single-port SRAM
+// ibc_sram_sp_64x256.v : 64x256 single-port bank of four 64x64 register files
 // ----------------------------------------------------------------------------
 
 module ibc_sram_sp_64x256 (
@@ -12,24 +12,145 @@
   output [255:0] read_data
 );
 
-  // The macro is clocked only in the cycles that it is enabled. Its view
-  // charges the full clock energy on every edge, accessed or not.
-  wire macro_clk;
+  // The bank keeps the single-port interface. A cycle with the bank enabled
+  // is a write when write_enable is set, else a read, so a write drives the
+  // write ports of all four slices and a read their read ports, and no slice
+  // is read and written in one cycle. Each slice holds its read data between
+  // reads, as the SRAM did; the ring reads a word only in the cycle after
+  // its read.
+  wire read_enable;
 
-  ibc_macro_clock_gate u_clock_gate (
+  assign read_enable = enable & ~write_enable;
+
+  // Each slice clock pin has a clock gate of its own, enabled by the enable
+  // that the pin samples at the same edge.
+  // Slice 0: candidate slot 0, bits 63:0 of the word
+  wire slice0_read_clk;
+  wire slice0_write_clk;
+
+  ibc_macro_clock_gate u_read_gate0 (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .clk_gated   (slice0_read_clk)
+  );
+
+  ibc_macro_clock_gate u_write_gate0 (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .clk_gated   (slice0_write_clk)
+  );
+
+  fakeregfile_64x64 u_slice0 (
+    .rclk      (slice0_read_clk),
+    .wclk      (slice0_write_clk),
+    .ren_in    (read_enable),
+    .wen_in    (write_enable),
+    .raddr_in  (addr),
+    .waddr_in  (addr),
+    .wdata_in  (write_data[63:0]),
+    .wmask_in  ({64{1'b1}}),
+    .rdata_out (read_data[63:0])
+  );
+
+  // Slice 1: candidate slot 1, bits 127:64 of the word
+  wire slice1_read_clk;
+  wire slice1_write_clk;
+
+  ibc_macro_clock_gate u_read_gate1 (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .clk_gated   (slice1_read_clk)
+  );
+
+  ibc_macro_clock_gate u_write_gate1 (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .clk_gated   (slice1_write_clk)
+  );
+
+  fakeregfile_64x64 u_slice1 (
+    .rclk      (slice1_read_clk),
+    .wclk      (slice1_write_clk),
+    .ren_in    (read_enable),
+    .wen_in    (write_enable),
+    .raddr_in  (addr),
+    .waddr_in  (addr),
+    .wdata_in  (write_data[127:64]),
+    .wmask_in  ({64{1'b1}}),
+    .rdata_out (read_data[127:64])
+  );
+
+  // Slice 2: candidate slot 2, bits 191:128 of the word
+  wire slice2_read_clk;
+  wire slice2_write_clk;
+
+  ibc_macro_clock_gate u_read_gate2 (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .clk_gated   (slice2_read_clk)
+  );
+
+  ibc_macro_clock_gate u_write_gate2 (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .clk_gated   (slice2_write_clk)
+  );
+
+  fakeregfile_64x64 u_slice2 (
+    .rclk      (slice2_read_clk),
+    .wclk      (slice2_write_clk),
+    .ren_in    (read_enable),
+    .wen_in    (write_enable),
+    .raddr_in  (addr),
+    .waddr_in  (addr),
+    .wdata_in  (write_data[191:128]),
+    .wmask_in  ({64{1'b1}}),
+    .rdata_out (read_data[191:128])
+  );
+
+  // Slice 3: candidate slot 3, bits 255:192 of the word
+  wire slice3_read_clk;
+  wire slice3_write_clk;
+
+  ibc_macro_clock_gate u_read_gate3 (
     .clk         (clk),
-    .enable      (enable),
+    .enable      (read_enable),
     .test_enable (test_enable),
-    .clk_gated   (macro_clk)
+    .clk_gated   (slice3_read_clk)
   );
 
-  fakeram7_64x256 u_mem (
-    .clk     (macro_clk),
-    .ce_in   (enable),
-    .we_in   (write_enable),
-    .addr_in (addr),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
+  ibc_macro_clock_gate u_write_gate3 (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .clk_gated   (slice3_write_clk)
   );
 
+  fakeregfile_64x64 u_slice3 (
+    .rclk      (slice3_read_clk),
+    .wclk      (slice3_write_clk),
+    .ren_in    (read_enable),
+    .wen_in    (write_enable),
+    .raddr_in  (addr),
+    .waddr_in  (addr),
+    .wdata_in  (write_data[255:192]),
+    .wmask_in  ({64{1'b1}}),
+    .rdata_out (read_data[255:192])
+  );
+
+`ifndef SYNTHESIS
+  // The slices' read and write ports are never used in one cycle.
+  always @(posedge clk) begin
+    if (read_enable && write_enable) begin
+      $error("ibc_sram_sp_64x256: slice read and written in one cycle at %m");
+    end
+  end
+`endif
+
 endmodule
