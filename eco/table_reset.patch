diff -ruN a/rtl/clock_reset.v b/rtl/clock_reset.v
--- a/rtl/clock_reset.v
+++ b/rtl/clock_reset.v
@@ -8,6 +8,7 @@
   input  soft_rx_reset,
   input  soft_dec_reset,
   input  soft_core_reset,
+  output dp_reset_request,
   output clk_core,
   output clk_txdiv,
   output clk_rx,
@@ -92,7 +93,8 @@
   wire rx_source_n = rst_n & ~(soft_rx_reset & soft_enable);
   wire dec_core_source_n = rst_n & ~(soft_dec_reset & soft_enable);
   wire dec_source_n = rst_n & ~((soft_dec_reset | soft_core_reset) & soft_enable);
-  wire dp_source_n = rst_n & ~(soft_core_reset & soft_enable);
+  assign dp_reset_request = soft_core_reset & soft_enable;
+  wire dp_source_n = rst_n & ~dp_reset_request;
 
   // RX path
   sync_2ff u_rx_core_reset_sync (
diff -ruN a/rtl/pamir_core.v b/rtl/pamir_core.v
--- a/rtl/pamir_core.v
+++ b/rtl/pamir_core.v
@@ -41,6 +41,7 @@
   wire rst_dec_core_n;
   wire rst_dec_n;
   wire rst_dp_n;
+  wire dp_reset_request;
   wire rst_txdiv_n;
   wire rst_sck_n;
   wire soft_rx_reset;
@@ -57,6 +58,7 @@
     .soft_rx_reset   (soft_rx_reset),
     .soft_dec_reset  (soft_dec_reset),
     .soft_core_reset (soft_core_reset),
+    .dp_reset_request (dp_reset_request),
     .clk_core        (clk_core),
     .clk_txdiv       (clk_txdiv),
     .clk_rx          (clk_rx),
@@ -207,6 +209,7 @@
     .clk            (clk_core),
     .rst_core_n     (rst_core_n),
     .rst_dp_n       (rst_dp_n),
+    .dp_reset_request (dp_reset_request),
     .scan_en        (scan_en),
     .sched_rd       (sched_rd),
     .sched_index    (sched_index),
diff -ruN a/rtl/replica_table.v b/rtl/replica_table.v
--- a/rtl/replica_table.v
+++ b/rtl/replica_table.v
@@ -2,6 +2,7 @@
   input              clk,
   input              rst_core_n,
   input              rst_dp_n,
+  input              dp_reset_request,
   input              scan_en,
 
   // scheduler reads, data on rd_word three cycles later
@@ -59,6 +60,13 @@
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
@@ -112,6 +120,17 @@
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
 
@@ -132,7 +151,7 @@
       mem_read <= 1'b0;
     end else begin
       mem_men <= sched_rd | host_write | host_read;
-      mem_wen <= host_write;
+      mem_wen <= host_write & table_reset_n;
       mem_addr <= sched_rd ? sched_index : table_addr;
       mem_read <= mem_men & ~mem_wen;
     end
diff -ruN a/rtl/spi_regs.v b/rtl/spi_regs.v
--- a/rtl/spi_regs.v
+++ b/rtl/spi_regs.v
@@ -56,7 +56,7 @@
 );
 
   localparam [31:0] CHIP_ID = 32'h50534943;
-  localparam [15:0] REVISION = 16'h0200;
+  localparam [15:0] REVISION = 16'h0201;
 
   // toggle handshake from the sck side
   wire [1:0] toggles;
diff -ruN a/tb/pamir_tb.sv b/tb/pamir_tb.sv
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
diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -522,7 +522,7 @@
 
     # identifier and release number
     run.rd(ID, 0x50534943)
-    run.rd(REV, 0x00000200)
+    run.rd(REV, 0x00000201)
 
     # read-write registers
     for value in (0xA5A55A5A, 0x5A5AA5A5, 0xFFFFFFFF, 0x00000001, 0x80000000, 0):
@@ -564,7 +564,7 @@
         run.wr(address, 0xFFFF)
         run.rd(address, 0)
     run.wr(REV, 0xFFFFFFFF)
-    run.rd(REV, 0x00000200)
+    run.rd(REV, 0x00000201)
     run.wr(0x0E, 0xFFFFFFFF)
     run.rd(0x0E, 0)
 
@@ -959,6 +959,147 @@
     return run
 
 
+CORE_PERIOD_PS = 8680
+
+# entry words with three replicas, so that both halves differ from word to word
+TABLE_WORDS = [pm.entry_word([(1, 10, 60), (4, 90, 200), (6, 3, 17)]),
+               pm.entry_word([(0, 127, 255), (7, 1, 128), (2, 64, 9)]),
+               pm.entry_word([(3, 33, 44), (5, 55, 66), (7, 77, 88)]),
+               pm.entry_word([(2, 100, 31), (6, 12, 240), (1, 99, 5)]),
+               pm.entry_word([(5, 7, 170), (3, 121, 85), (0, 40, 222)])]
+
+
+def clock_edges(run, edges):
+    # CORE_CLK gives a counted number of rising edges and stops low, 5 ps off the 10 ps grid of the bench clock
+    # so that no later step lands on an edge
+    run.op(OP_CLOCK, 0, 1)
+    run.op(OP_WAIT_PS, 0, edges * CORE_PERIOD_PS - CORE_PERIOD_PS // 4)
+    run.op(OP_CLOCK, 0, 0)
+    run.op(OP_WAIT_PS, 0, 5)
+
+
+def placed_writes(run, first, second, cycles):
+    # Both writes are sent with CORE_CLK stopped and are taken the same number of edges after the restart, so
+    # they are taken exactly the given number of cycles apart. The first must be taken before the second transfer
+    # replaces the held address, so the spacing is at least three cycles.
+    run.op(OP_CLOCK, 0, 0)
+    run.op(OP_WAIT_PS, 0, 5)
+    run.wr(*first)
+    clock_edges(run, cycles)
+    run.wr(*second)
+    run.op(OP_CLOCK, 0, 1)
+
+
+def load_word(run, word):
+    run.wr(TABLE_LO, word & 0xFFFFFFFF)
+    run.wr(TABLE_HI, word >> 32)
+
+
+def stored_word(run, word):
+    run.wr(TABLE_LO, 0)
+    run.wr(TABLE_HI, 0)
+    run.wr(TABLE_CMD, 2)
+    run.rd(TABLE_LO, word & 0xFFFFFFFF)
+    run.rd(TABLE_HI, word >> 32)
+
+
+def table_error(run, flagged, clear=True):
+    run.rd(IRQ_STATUS, IRQ_TABLE_ERR if flagged else 0, IRQ_TABLE_ERR)
+    if flagged and clear:
+        run.wr(IRQ_STATUS, IRQ_TABLE_ERR)
+
+
+def table_commands_in_core_reset(run, index):
+    old, new, kept, late, placed = TABLE_WORDS
+    run.wr(CTRL, 0)
+    run.wr(IRQ_STATUS, 0xFF)
+    run.wr(IRQ_ENABLE, IRQ_TABLE_ERR)
+    run.wr(TABLE_ADDR, index)
+    load_word(run, old)
+    run.wr(TABLE_CMD, 1)
+    run.wr(TABLE_CMD, 4)
+    run.rd(ENTRY, pm.STATE_PENDING, 0x7)
+    table_error(run, False)
+
+    # every command bit refused in the reset, while the other table registers are written
+    run.wr(CTRL, CTRL_CORE_RESET)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    load_word(run, new)
+    run.wr(TABLE_CMD, 2)
+    run.rd(IRQ_STATUS, IRQ_TABLE_ERR, IRQ_TABLE_ERR)
+    run.op(OP_IRQ_IS, 0, 1)
+    run.wr(IRQ_STATUS, IRQ_TABLE_ERR)
+    run.op(OP_IRQ_IS, 0, 0)
+    for command in (4, 5):
+        run.wr(TABLE_CMD, command)
+        table_error(run, True)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    run.rd(TABLE_LO, new & 0xFFFFFFFF)
+    run.rd(TABLE_HI, new >> 32)
+
+    # last command before the release refused, first after it carried out, CORE_CLK running
+    run.wr(TABLE_CMD, 1)
+    run.wr(CTRL, 0)
+    run.wr(TABLE_CMD, 2)
+    run.rd(TABLE_LO, old & 0xFFFFFFFF)
+    run.rd(TABLE_HI, old >> 32)
+    table_error(run, True)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    run.wr(TABLE_CMD, 4)
+    run.rd(ENTRY, pm.STATE_PENDING, 0x7)
+    table_error(run, False)
+    run.wr(IRQ_ENABLE, 0)
+    run.wr(CTRL, CTRL_CORE_RESET)
+    run.wr(CTRL, 0)
+
+    # commands under way or waiting when core_reset is taken three cycles after them
+    placed_writes(run, (TABLE_CMD, 4), (CTRL, CTRL_CORE_RESET), 3)
+    table_error(run, True)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    run.wr(CTRL, 0)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+
+    run.wr(TABLE_LO, 0)
+    run.wr(TABLE_HI, 0)
+    placed_writes(run, (TABLE_CMD, 6), (CTRL, CTRL_CORE_RESET), 3)
+    table_error(run, True)
+    run.rd(TABLE_LO, 0)
+    run.rd(TABLE_HI, 0)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    run.wr(CTRL, 0)
+
+    load_word(run, kept)
+    placed_writes(run, (TABLE_CMD, 5), (CTRL, CTRL_CORE_RESET), 3)
+    table_error(run, True)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    run.wr(CTRL, 0)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    stored_word(run, kept)
+
+    # a command ends within 16 cycles, so this one is finished before the reset
+    load_word(run, late)
+    placed_writes(run, (TABLE_CMD, 5), (CTRL, CTRL_CORE_RESET), 16)
+    table_error(run, False)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    run.wr(CTRL, 0)
+    stored_word(run, late)
+
+    # closest commands to the release that two writes can reach, three cycles before and after it
+    run.wr(CTRL, CTRL_CORE_RESET)
+    load_word(run, placed)
+    placed_writes(run, (TABLE_CMD, 5), (CTRL, 0), 3)
+    table_error(run, True)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    stored_word(run, late)
+
+    run.wr(CTRL, CTRL_CORE_RESET)
+    load_word(run, placed)
+    placed_writes(run, (CTRL, 0), (TABLE_CMD, 5), 3)
+    run.rd(ENTRY, pm.STATE_PENDING, 0x7)
+    table_error(run, False)
+    stored_word(run, placed)
+
+
 def reset_core():
     run = Run("reset_core", 7)
     base = first_block_entries(1)
@@ -1014,6 +1155,8 @@
     run.rd(CNT_SENDS, 6)
     run.rd(CNT_DECODED, 5)
     run.rd(CNT_UNDECODED, 0)
+
+    table_commands_in_core_reset(run, first_block_entries(2) + 8)
     return run
 
 
@@ -1320,9 +1463,62 @@
     return run
 
 
+def table_command_at_power_up(run):
+    # first transfers after power-up, on entry 0 at the reset value of TABLE_ADDR
+    run.wait_ns(50)
+    run.reset_chip(100)
+    run.rd(IRQ_STATUS, 0)
+    run.wr(CTRL, CTRL_CORE_RESET)
+    run.wr(TABLE_CMD, 2)
+    table_error(run, True)
+    run.rd(TABLE_LO, 0)
+    run.rd(TABLE_HI, 0)
+    run.wr(TABLE_CMD, 4)
+    table_error(run, True, clear=False)
+    run.wr(CTRL, 0)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    run.reset_chip(100)
+    run.rd(IRQ_STATUS, 0)
+
+
+def table_commands_at_chip_reset(run, index):
+    stored, refused = TABLE_WORDS[:2]
+
+    # The command is taken on the third edge after the restart and has three cycles of its own, so its word is
+    # stored and the set-valid is under way when the chip reset comes.
+    run.wr(CTRL, 0)
+    run.wr(TABLE_ADDR, index)
+    load_word(run, stored)
+    run.op(OP_CLOCK, 0, 0)
+    run.op(OP_WAIT_PS, 0, 5)
+    run.wr(TABLE_CMD, 5)
+    clock_edges(run, 6)
+    run.reset_chip(100)
+    run.op(OP_CLOCK, 0, 1)
+    run.rd(IRQ_STATUS, 0, 0x7F)
+    run.wr(TABLE_ADDR, index)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    stored_word(run, stored)
+
+    # chip reset with the datapath reset, after a refused command
+    run.wr(CTRL, CTRL_CORE_RESET)
+    load_word(run, refused)
+    run.wr(TABLE_CMD, 5)
+    table_error(run, True, clear=False)
+    run.reset_chip(100)
+    run.rd(IRQ_STATUS, 0, 0x7F)
+    run.rd(CTRL, 0)
+    run.rd(TABLE_LO, 0)
+    run.rd(TABLE_HI, 0)
+    run.wr(TABLE_ADDR, index)
+    run.rd(ENTRY, pm.STATE_IDLE, 0x7)
+    stored_word(run, stored)
+
+
 def reset_min():
     run = Run("reset_min", 11)
     base = first_block_entries(1)
+    table_command_at_power_up(run)
     start(run, scale=32)
 
     # chip reset at random phases of the RX FIFO transfer
@@ -1346,6 +1542,8 @@
         run.rd(STATUS, 0, 0xF << 9 | 3 << 16)
         run.rd(RX_DROPPED, 0)
 
+    table_commands_at_chip_reset(run, first_block_entries(2) + 8)
+
     # chip reset while every soft reset is asserted
     run.wr(CTRL, CTRL_RX_RESET | CTRL_DEC_RESET | CTRL_CORE_RESET)
     run.reset_chip(100)
@@ -1577,10 +1775,10 @@
 
     # table write on the first core edges out of a core reset
     # CORE_CLK is stopped for each SPI transfer and then given a counted number of rising edges, because at the
-    # normal SPI pace a command reaches the core about 480 cycles after the release. The release reaches CTRL on
-    # the third edge and leaves the reset synchronizer on the fifth, and the table command is registered on the
-    # third edge after its own transfer. After 3, 4 or 5 edges the command therefore lands on the first, second or
-    # third edge out of reset, the word is registered two edges later and the entry state five edges after that.
+    # normal SPI pace a command reaches the core about 480 cycles after the release. Every write is taken on the
+    # third edge after its own transfer, so after 3, 4 or 5 edges the command is taken in cycle 3, 4 or 5 counted
+    # from the CTRL write that clears core_reset. These are the first cycles that two writes can reach, and each is
+    # carried out. The word is registered two edges later and the entry state five edges after that.
     # Each restart is 5 ps off the 10 ps grid of the bench clock, to avoid a clock edge in the step itself.
     period = 8680
     for edges, burst in zip((3, 4, 5), bursts):
diff -ruN a/tests/cases/reset_core.script b/tests/cases/reset_core.script
--- a/tests/cases/reset_core.script
+++ b/tests/cases/reset_core.script
@@ -66,4 +66,156 @@
 0400001700000006ffffffff00000000
 0400001000000005ffffffff00000000
 0400001100000000ffffffff00000000
+03000001000000000000000000000000
+03000003000000ff0000000000000000
+03000004000000400000000000000000
+03000008000000280000000000000000
+030000092d43c1470000000000000000
+0300000a001107b20000000000000000
+0300000b000000010000000000000000
+0300000b000000040000000000000000
+0400000c000000010000000700000000
+04000003000000000000004000000000
+03000001000000040000000000000000
+0400000c000000000000000700000000
+0300000900ffffe30000000000000000
+0300000a000980a00000000000000000
+0300000b000000020000000000000000
+04000003000000400000004000000000
+13000000000000010000000000000000
+03000003000000400000000000000000
+13000000000000000000000000000000
+0300000b000000040000000000000000
+04000003000000400000004000000000
+03000003000000400000000000000000
+0300000b000000050000000000000000
+04000003000000400000004000000000
+03000003000000400000000000000000
+0400000c000000000000000700000000
+0400000900ffffe3ffffffff00000000
+0400000a000980a0ffffffff00000000
+0300000b000000010000000000000000
+03000001000000000000000000000000
+0300000b000000020000000000000000
+040000092d43c147ffffffff00000000
+0400000a001107b2ffffffff00000000
+04000003000000400000004000000000
+03000003000000400000000000000000
+0400000c000000000000000700000000
+0300000b000000040000000000000000
+0400000c000000010000000700000000
+04000003000000000000004000000000
+03000004000000000000000000000000
+03000001000000040000000000000000
+03000001000000000000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+0300000b000000040000000000000000
+2a000000000000010000000000000000
+1400000000005d3e0000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+03000001000000040000000000000000
+2a000000000000010000000000000000
+04000003000000400000004000000000
+03000003000000400000000000000000
+0400000c000000000000000700000000
+03000001000000000000000000000000
+0400000c000000000000000700000000
+03000009000000000000000000000000
+0300000a000000000000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+0300000b000000060000000000000000
+2a000000000000010000000000000000
+1400000000005d3e0000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+03000001000000040000000000000000
+2a000000000000010000000000000000
+04000003000000400000004000000000
+03000003000000400000000000000000
+0400000900000000ffffffff00000000
+0400000a00000000ffffffff00000000
+0400000c000000000000000700000000
+03000001000000000000000000000000
+030000099bd2c42f0000000000000000
+0300000a00589bd00000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+0300000b000000050000000000000000
+2a000000000000010000000000000000
+1400000000005d3e0000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+03000001000000040000000000000000
+2a000000000000010000000000000000
+04000003000000400000004000000000
+03000003000000400000000000000000
+0400000c000000000000000700000000
+03000001000000000000000000000000
+0400000c000000000000000700000000
+03000009000000000000000000000000
+0300000a000000000000000000000000
+0300000b000000020000000000000000
+040000099bd2c42fffffffff00000000
+0400000a00589bd0ffffffff00000000
+030000090661fc8b0000000000000000
+0300000a0005c67c0000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+0300000b000000050000000000000000
+2a000000000000010000000000000000
+14000000000216060000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+03000001000000040000000000000000
+2a000000000000010000000000000000
+04000003000000000000004000000000
+0400000c000000000000000700000000
+03000001000000000000000000000000
+03000009000000000000000000000000
+0300000a000000000000000000000000
+0300000b000000020000000000000000
+040000090661fc8bffffffff00000000
+0400000a0005c67cffffffff00000000
+03000001000000040000000000000000
+030000097cbaa0f70000000000000000
+0300000a00de50150000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+0300000b000000050000000000000000
+2a000000000000010000000000000000
+1400000000005d3e0000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+03000001000000000000000000000000
+2a000000000000010000000000000000
+04000003000000400000004000000000
+03000003000000400000000000000000
+0400000c000000000000000700000000
+03000009000000000000000000000000
+0300000a000000000000000000000000
+0300000b000000020000000000000000
+040000090661fc8bffffffff00000000
+0400000a0005c67cffffffff00000000
+03000001000000040000000000000000
+030000097cbaa0f70000000000000000
+0300000a00de50150000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+03000001000000000000000000000000
+2a000000000000010000000000000000
+1400000000005d3e0000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+0300000b000000050000000000000000
+2a000000000000010000000000000000
+0400000c000000010000000700000000
+04000003000000000000004000000000
+03000009000000000000000000000000
+0300000a000000000000000000000000
+0300000b000000020000000000000000
+040000097cbaa0f7ffffffff00000000
+0400000a00de5015ffffffff00000000
 00000000000000000000000000000000
diff -ruN a/tests/cases/reset_min.script b/tests/cases/reset_min.script
--- a/tests/cases/reset_min.script
+++ b/tests/cases/reset_min.script
@@ -1,6 +1,21 @@
 // generated by python3 tests/cases/generate.py, do not edit
 01000000000000320000000000000000
 07000000000000640000000000000000
+0400000300000000ffffffff00000000
+03000001000000040000000000000000
+0300000b000000020000000000000000
+04000003000000400000004000000000
+03000003000000400000000000000000
+0400000900000000ffffffff00000000
+0400000a00000000ffffffff00000000
+0300000b000000040000000000000000
+04000003000000400000004000000000
+03000001000000000000000000000000
+0400000c000000000000000700000000
+07000000000000640000000000000000
+0400000300000000ffffffff00000000
+01000000000000320000000000000000
+07000000000000640000000000000000
 0400000050534943ffffffff00000000
 03000006000000200000000000000000
 03000001000001000000000000000000
@@ -52,6 +67,44 @@
 03000001000001000000000000000000
 040000020000000000031e0000000000
 0400001400000000ffffffff00000000
+03000001000000000000000000000000
+03000008000000280000000000000000
+030000092d43c1470000000000000000
+0300000a001107b20000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+0300000b000000050000000000000000
+2a000000000000010000000000000000
+140000000000c2f60000000000000000
+2a000000000000000000000000000000
+14000000000000050000000000000000
+07000000000000640000000000000000
+2a000000000000010000000000000000
+04000003000000000000007f00000000
+03000008000000280000000000000000
+0400000c000000000000000700000000
+03000009000000000000000000000000
+0300000a000000000000000000000000
+0300000b000000020000000000000000
+040000092d43c147ffffffff00000000
+0400000a001107b2ffffffff00000000
+03000001000000040000000000000000
+0300000900ffffe30000000000000000
+0300000a000980a00000000000000000
+0300000b000000050000000000000000
+04000003000000400000004000000000
+07000000000000640000000000000000
+04000003000000000000007f00000000
+0400000100000000ffffffff00000000
+0400000900000000ffffffff00000000
+0400000a00000000ffffffff00000000
+03000008000000280000000000000000
+0400000c000000000000000700000000
+03000009000000000000000000000000
+0300000a000000000000000000000000
+0300000b000000020000000000000000
+040000092d43c147ffffffff00000000
+0400000a001107b2ffffffff00000000
 03000001000000070000000000000000
 07000000000000640000000000000000
 0400000100000000ffffffff00000000
diff -ruN a/tests/cases/spi_map.script b/tests/cases/spi_map.script
--- a/tests/cases/spi_map.script
+++ b/tests/cases/spi_map.script
@@ -33,7 +33,7 @@
 0400005500000000ffffffff00000000
 0400007f00000000ffffffff00000000
 0400000050534943ffffffff00000000
-0400000d00000200ffffffff00000000
+0400000d00000201ffffffff00000000
 03000007a5a55a5a0000000000000000
 04000007a5a55a5affffffff00000000
 030000075a5aa5a50000000000000000
@@ -90,7 +90,7 @@
 0300000c0000ffff0000000000000000
 0400000c00000000ffffffff00000000
 0300000dffffffff0000000000000000
-0400000d00000200ffffffff00000000
+0400000d00000201ffffffff00000000
 0300000effffffff0000000000000000
 0400000e00000000ffffffff00000000
 03000007111111110000000000000000
