diff --git a/rtl/clock_reset.v b/rtl/clock_reset.v
index 90f6d98..ad3a008 100644
--- a/rtl/clock_reset.v
+++ b/rtl/clock_reset.v
@@ -8,6 +8,7 @@ module clock_reset (
   input  soft_rx_reset,
   input  soft_dec_reset,
   input  soft_core_reset,
+  output dp_reset_request,
   output clk_core,
   output clk_txdiv,
   output clk_rx,
@@ -92,7 +93,8 @@ module clock_reset (
   wire rx_source_n = rst_n & ~(soft_rx_reset & soft_enable);
   wire dec_core_source_n = rst_n & ~(soft_dec_reset & soft_enable);
   wire dec_source_n = rst_n & ~((soft_dec_reset | soft_core_reset) & soft_enable);
-  wire dp_source_n = rst_n & ~(soft_core_reset & soft_enable);
+  assign dp_reset_request = soft_core_reset & soft_enable;
+  wire dp_source_n = rst_n & ~dp_reset_request;
 
   // RX path
   sync_2ff u_rx_core_reset_sync (
diff --git a/rtl/pamir_core.v b/rtl/pamir_core.v
index 2f63914..fb7dd25 100644
--- a/rtl/pamir_core.v
+++ b/rtl/pamir_core.v
@@ -41,6 +41,7 @@ module pamir_core #(
   wire rst_dec_core_n;
   wire rst_dec_n;
   wire rst_dp_n;
+  wire dp_reset_request;
   wire rst_txdiv_n;
   wire rst_sck_n;
   wire soft_rx_reset;
@@ -57,6 +58,7 @@ module pamir_core #(
     .soft_rx_reset   (soft_rx_reset),
     .soft_dec_reset  (soft_dec_reset),
     .soft_core_reset (soft_core_reset),
+    .dp_reset_request (dp_reset_request),
     .clk_core        (clk_core),
     .clk_txdiv       (clk_txdiv),
     .clk_rx          (clk_rx),
@@ -207,6 +209,7 @@ module pamir_core #(
     .clk            (clk_core),
     .rst_core_n     (rst_core_n),
     .rst_dp_n       (rst_dp_n),
+    .dp_reset_request (dp_reset_request),
     .scan_en        (scan_en),
     .sched_rd       (sched_rd),
     .sched_index    (sched_index),
diff --git a/rtl/replica_table.v b/rtl/replica_table.v
index d237060..d881c92 100644
--- a/rtl/replica_table.v
+++ b/rtl/replica_table.v
@@ -2,6 +2,7 @@ module replica_table (
   input              clk,
   input              rst_core_n,
   input              rst_dp_n,
+  input              dp_reset_request,
   input              scan_en,
 
   // scheduler reads, data on rd_word three cycles later
@@ -59,6 +60,13 @@ module replica_table (
   reg        host_set_valid;
   reg [5:0]  host_set_index;
 
+  // A command given or unfinished while the datapath reset holds the entries
+  // is dropped and flagged, since the entries could not take its result. The
+  // reset is also taken from its request, because its asynchronous assertion
+  // through the synchronizer is not timed to these flops.
+  wire       table_reset_n = rst_dp_n & ~dp_reset_request;
+  wire       host_command = (table_cmd != 3'd0) | pend_write | pend_read | pend_valid | host_busy | host_set_valid;
+
   always @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       pend_write <= 1'b0;
@@ -112,6 +120,17 @@ module replica_table (
           wait_count <= 2'd2;
         end
       end
+
+      // commands refused in datapath reset
+      if (!table_reset_n) begin
+        pend_write <= 1'b0;
+        pend_read <= 1'b0;
+        pend_valid <= 1'b0;
+        wait_read <= 1'b0;
+        wait_valid <= 1'b0;
+        table_rd_valid <= 1'b0;
+        table_err <= host_command;
+      end
     end
   end
 
@@ -132,7 +151,7 @@ module replica_table (
       mem_read <= 1'b0;
     end else begin
       mem_men <= sched_rd | host_write | host_read;
-      mem_wen <= host_write;
+      mem_wen <= host_write & table_reset_n;
       mem_addr <= sched_rd ? sched_index : table_addr;
       mem_read <= mem_men & ~mem_wen;
     end
diff --git a/rtl/spi_regs.v b/rtl/spi_regs.v
index b1b3098..f082680 100644
--- a/rtl/spi_regs.v
+++ b/rtl/spi_regs.v
@@ -56,7 +56,7 @@ module spi_regs (
 );
 
   localparam [31:0] CHIP_ID = 32'h50534943;
-  localparam [15:0] REVISION = 16'h0200;
+  localparam [15:0] REVISION = 16'h0201;
 
   // toggle handshake from the sck side
   wire [1:0] toggles;
