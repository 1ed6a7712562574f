diff --git a/rtl/replica_table.v b/rtl/replica_table.v
index d237060..50aa473 100644
--- a/rtl/replica_table.v
+++ b/rtl/replica_table.v
@@ -59,6 +59,10 @@ module replica_table (
   reg        host_set_valid;
   reg [5:0]  host_set_index;
 
+  // A command given or unfinished while the datapath reset holds the entries
+  // is dropped and flagged, since the entries could not take its result.
+  wire       host_command = (table_cmd != 3'd0) | pend_write | pend_read | pend_valid | host_busy;
+
   always @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       pend_write <= 1'b0;
@@ -112,6 +116,17 @@ module replica_table (
           wait_count <= 2'd2;
         end
       end
+
+      // commands refused in datapath reset
+      if (!rst_dp_n) begin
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
 
@@ -132,7 +147,7 @@ module replica_table (
       mem_read <= 1'b0;
     end else begin
       mem_men <= sched_rd | host_write | host_read;
-      mem_wen <= host_write;
+      mem_wen <= host_write & rst_dp_n;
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
