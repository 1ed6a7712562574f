--- a/rtl/rev_bit.v
+++ b/rtl/rev_bit.v
@@ -0,0 +1,21 @@
+module rev_bit #(
+  parameter VALUE = 0
+) (
+  output value
+);
+
+  // The tie cell is kept through synthesis, so that a metal-only release can move its net to the spare of the other
+  // value beside it.
+  if (VALUE) begin : tie
+    (* keep *)
+    sg13g2_tiehi u_cell (
+      .L_HI (value)
+    );
+  end else begin : tie
+    (* keep *)
+    sg13g2_tielo u_cell (
+      .L_LO (value)
+    );
+  end
+
+endmodule
--- a/rtl/spi_regs.v
+++ b/rtl/spi_regs.v
@@ -55,6 +55,7 @@
 );
 
   localparam [31:0] CHIP_ID = 32'h50534943;
+  localparam [15:0] REVISION = 16'h0101;
 
   // toggle handshake from the sck side
   wire [1:0] toggles;
@@ -259,6 +260,27 @@
     end
   end
 
+  // release number, major in 15:8 and minor in 7:0
+  // Each bit has a tie cell of its own, so a metal-only release can change it.
+  wire [15:0] rev;
+
+  rev_bit #(.VALUE(REVISION[0]))  u_rev_0  (.value(rev[0]));
+  rev_bit #(.VALUE(REVISION[1]))  u_rev_1  (.value(rev[1]));
+  rev_bit #(.VALUE(REVISION[2]))  u_rev_2  (.value(rev[2]));
+  rev_bit #(.VALUE(REVISION[3]))  u_rev_3  (.value(rev[3]));
+  rev_bit #(.VALUE(REVISION[4]))  u_rev_4  (.value(rev[4]));
+  rev_bit #(.VALUE(REVISION[5]))  u_rev_5  (.value(rev[5]));
+  rev_bit #(.VALUE(REVISION[6]))  u_rev_6  (.value(rev[6]));
+  rev_bit #(.VALUE(REVISION[7]))  u_rev_7  (.value(rev[7]));
+  rev_bit #(.VALUE(REVISION[8]))  u_rev_8  (.value(rev[8]));
+  rev_bit #(.VALUE(REVISION[9]))  u_rev_9  (.value(rev[9]));
+  rev_bit #(.VALUE(REVISION[10])) u_rev_10 (.value(rev[10]));
+  rev_bit #(.VALUE(REVISION[11])) u_rev_11 (.value(rev[11]));
+  rev_bit #(.VALUE(REVISION[12])) u_rev_12 (.value(rev[12]));
+  rev_bit #(.VALUE(REVISION[13])) u_rev_13 (.value(rev[13]));
+  rev_bit #(.VALUE(REVISION[14])) u_rev_14 (.value(rev[14]));
+  rev_bit #(.VALUE(REVISION[15])) u_rev_15 (.value(rev[15]));
+
   // read value, taken when the command byte arrives
   wire [31:0] status = {14'd0, cancel_busy, combine_busy, 3'd0, slots_held, writer_aligned,
                         fill_slot, proc_block, epoch};
@@ -278,6 +300,7 @@
       7'h09:   read_value = table_lo;
       7'h0A:   read_value = table_hi;
       7'h0C:   read_value = {26'd0, entry_slot, 1'b0, entry_state};
+      7'h0D:   read_value = {16'd0, rev};
       7'h10:   read_value = {16'd0, cnt_decoded};
       7'h11:   read_value = {16'd0, cnt_undecoded};
       7'h12:   read_value = {16'd0, cnt_dec_dropped};
--- a/tb/pamir_tb.sv
+++ b/tb/pamir_tb.sv
@@ -91,7 +91,7 @@
     func_period = core_period;
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("cases=%s", cases))
-      cases = "tests/cases";
+      cases = "build/eco/tree/tests/cases";
     foreach (case_suffixes[k]) begin
       case_file = $fopen({cases, "/", test, case_suffixes[k]}, "r");
       if (case_file == 0) begin
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -26,6 +26,7 @@
 TABLE_HI = 0x0A
 TABLE_CMD = 0x0B
 ENTRY = 0x0C
+REV = 0x0D
 CNT_DECODED = 0x10
 CNT_UNDECODED = 0x11
 CNT_DEC_DROPPED = 0x12
@@ -516,9 +517,13 @@
         resets[address] = 0
     for address, value in resets.items():
         run.rd(address, value)
-    for address in (0x0D, 0x0E, 0x0F, 0x1C, 0x20, 0x3F, 0x55, 0x7F):
+    for address in (0x0E, 0x0F, 0x1C, 0x20, 0x3F, 0x55, 0x7F):
         run.rd(address, 0)
 
+    # identifier and release number
+    run.rd(ID, 0x50534943)
+    run.rd(REV, 0x00000101)
+
     # read-write registers
     for value in (0xA5A55A5A, 0x5A5AA5A5, 0xFFFFFFFF, 0x00000001, 0x80000000, 0):
         run.wr(SCRATCH, value)
@@ -558,8 +563,10 @@
     for address in (CNT_SENDS, RX_SKIPPED, MAX_CANCEL, ENTRY):
         run.wr(address, 0xFFFF)
         run.rd(address, 0)
-    run.wr(0x0D, 0xFFFFFFFF)
-    run.rd(0x0D, 0)
+    run.wr(REV, 0xFFFFFFFF)
+    run.rd(REV, 0x00000101)
+    run.wr(0x0E, 0xFFFFFFFF)
+    run.rd(0x0E, 0)
 
     # short, long and cut transfers
     run.wr(SCRATCH, 0x11111111)
--- a/tests/cases/spi_map.script
+++ b/tests/cases/spi_map.script
@@ -25,7 +25,6 @@
 0400001900000000ffffffff00000000
 0400001a00000000ffffffff00000000
 0400001b00000000ffffffff00000000
-0400000d00000000ffffffff00000000
 0400000e00000000ffffffff00000000
 0400000f00000000ffffffff00000000
 0400001c00000000ffffffff00000000
@@ -33,6 +32,8 @@
 0400003f00000000ffffffff00000000
 0400005500000000ffffffff00000000
 0400007f00000000ffffffff00000000
+0400000050534943ffffffff00000000
+0400000d00000101ffffffff00000000
 03000007a5a55a5a0000000000000000
 04000007a5a55a5affffffff00000000
 030000075a5aa5a50000000000000000
@@ -89,7 +90,9 @@
 0300000c0000ffff0000000000000000
 0400000c00000000ffffffff00000000
 0300000dffffffff0000000000000000
-0400000d00000000ffffffff00000000
+0400000d00000101ffffffff00000000
+0300000effffffff0000000000000000
+0400000e00000000ffffffff00000000
 03000007111111110000000000000000
 03000007222222220000002700000000
 0400000711111111ffffffff00000000
