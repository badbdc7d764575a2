Release 1.6 change of the two SRAM wrappers: each macro clock pin gets a clock
gate of its own, open only in the cycles in which its port is accessed. A
bank's gate takes the bank enable, and a map copy's read and write gates take
its read and write enables, each the enable that the macro samples at the same
edge, with scan_en as the test enable. The gate is an ICGx8DC of SLVT, sized
like the leaf buffer that it replaces (design review DR-54, DR-55). The run
record "Power at the workload of release 1.3" gives the ten clock pins' part
of the workload power that this removes in the idle cycles (sections 2 and
3 there).
The build applies this patch with patch -p1 to a copy of rtl/.
diff -ruN a/rtl/ibc_cand_buf.v b/rtl/ibc_cand_buf.v
--- a/rtl/ibc_cand_buf.v
+++ b/rtl/ibc_cand_buf.v
@@ -126,6 +126,7 @@
 
   ibc_sram_sp_64x256 u_bank0 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (bank0_enable),
     .write_enable (write_bank0),
     .addr         (bank0_addr),
@@ -135,6 +136,7 @@
 
   ibc_sram_sp_64x256 u_bank1 (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (bank1_enable),
     .write_enable (write_bank1),
     .addr         (bank1_addr),
diff -ruN a/rtl/ibc_lane.v b/rtl/ibc_lane.v
--- a/rtl/ibc_lane.v
+++ b/rtl/ibc_lane.v
@@ -92,6 +92,7 @@
 
   ibc_sram_tp_128x64 u_map (
     .clk          (clk),
+    .test_enable  (scan_en),
     .read_enable  (map_read_enable),
     .read_addr    (map_read_addr),
     .read_data    (map_read_data),
diff -ruN a/rtl/ibc_macro_clock_gate.v b/rtl/ibc_macro_clock_gate.v
--- a/rtl/ibc_macro_clock_gate.v
+++ b/rtl/ibc_macro_clock_gate.v
@@ -0,0 +1,21 @@
+// ----------------------------------------------------------------------------
+// ibc_macro_clock_gate.v : clock gate of an SRAM clock pin
+// ----------------------------------------------------------------------------
+
+module ibc_macro_clock_gate (
+  input  clk,
+  input  enable,
+  input  test_enable,
+  output clk_gated
+);
+
+  // Sized for the macro's clock pin, which the block's small gate cannot
+  // drive within the clock slew limit.
+  ICGx8DC_ASAP7_75t_SL u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (clk_gated)
+  );
+
+endmodule
diff -ruN a/rtl/ibc_sram_sp_64x256.v b/rtl/ibc_sram_sp_64x256.v
--- a/rtl/ibc_sram_sp_64x256.v
+++ b/rtl/ibc_sram_sp_64x256.v
@@ -4,6 +4,7 @@
 
 module ibc_sram_sp_64x256 (
   input          clk,
+  input          test_enable,
   input          enable,
   input          write_enable,
   input  [5:0]   addr,
@@ -11,8 +12,19 @@
   output [255:0] read_data
 );
 
+  // The macro is clocked only in the cycles that it is enabled. Its view
+  // charges the full clock energy on every edge, accessed or not.
+  wire macro_clk;
+
+  ibc_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .clk_gated   (macro_clk)
+  );
+
   fakeram7_64x256 u_mem (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (addr),
diff -ruN a/rtl/ibc_sram_tp_128x64.v b/rtl/ibc_sram_tp_128x64.v
--- a/rtl/ibc_sram_tp_128x64.v
+++ b/rtl/ibc_sram_tp_128x64.v
@@ -4,6 +4,7 @@
 
 module ibc_sram_tp_128x64 (
   input         clk,
+  input         test_enable,
   input         read_enable,
   input  [6:0]  read_addr,
   output [63:0] read_data,
@@ -13,9 +14,28 @@
   input  [63:0] write_mask
 );
 
+  // Each port is clocked only in the cycles that it is enabled. The read
+  // data holds between reads, as before.
+  wire read_clk;
+  wire write_clk;
+
+  ibc_macro_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .clk_gated   (read_clk)
+  );
+
+  ibc_macro_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .clk_gated   (write_clk)
+  );
+
   fakeregfile_128x64 u_mem (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_addr),
