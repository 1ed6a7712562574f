module rx_capture (
  input         clk_rx,
  input         rst_rx_n,
  input         clk_core,
  input         rst_rx_core_n,
  input         scan_en,
  input         rx_i_valid,
  input  [5:0]  rx_i_data,
  input         rx_q_sob,
  input  [5:0]  rx_q_data,
  output        fifo_valid,
  output [12:0] fifo_data,
  input         fifo_pop,
  output        overflow
);

  // joint reset of both sides
  // Either reset clears the pointers on both sides, so a reset of one side
  // alone leaves no stale entries. Each side releases on its own clock. In
  // shift the release flops are bypassed to keep the resets controllable.
  wire pair_reset_n = rst_rx_n & rst_rx_core_n;
  wire write_reset_q;
  wire read_reset_q;

  sync_2ff u_write_reset_sync (
    .clk   (clk_rx),
    .rst_n (pair_reset_n),
    .d     (1'b1),
    .q     (write_reset_q)
  );

  sync_2ff u_read_reset_sync (
    .clk   (clk_core),
    .rst_n (pair_reset_n),
    .d     (1'b1),
    .q     (read_reset_q)
  );

  wire write_rst_n = scan_en ? rst_rx_n : write_reset_q;
  wire read_rst_n = scan_en ? rst_rx_core_n : read_reset_q;

  // pin capture
  reg       capture_valid;
  reg [5:0] capture_i;
  reg       capture_sob;
  reg [5:0] capture_q;

  always @(posedge clk_rx or negedge write_rst_n) begin
    if (!write_rst_n) begin
      capture_valid <= 1'b0;
      capture_i <= 6'd0;
      capture_sob <= 1'b0;
      capture_q <= 6'd0;
    end else begin
      capture_valid <= rx_i_valid;
      capture_i <= rx_i_data;
      capture_sob <= rx_q_sob;
      capture_q <= rx_q_data;
    end
  end

  // pointers
  reg  [3:0] write_bin;
  reg  [3:0] write_gray;
  reg  [3:0] read_bin;
  reg  [3:0] read_gray;

  // write side, RXCLK
  wire       write_open;
  wire [3:0] read_gray_sync;
  reg  [2:0] lost_bin;
  reg  [2:0] lost_gray;

  sync_2ff u_write_open_sync (
    .clk   (clk_rx),
    .rst_n (write_rst_n),
    .d     (read_reset_q),
    .q     (write_open)
  );

  sync_2ff #(.WIDTH(4)) u_read_gray_sync (
    .clk   (clk_rx),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  wire       full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  wire       write_en = capture_valid & write_open & ~full;
  wire       write_lost = capture_valid & write_open & full;
  wire [3:0] write_bin_next = write_bin + 4'd1;
  wire [2:0] lost_bin_next = lost_bin + 3'd1;

  always @(posedge clk_rx or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_en) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always @(posedge clk_rx or negedge write_rst_n) begin
    if (!write_rst_n) begin
      lost_bin <= 3'd0;
      lost_gray <= 3'd0;
    end else if (write_lost) begin
      lost_bin <= lost_bin_next;
      lost_gray <= lost_bin_next ^ (lost_bin_next >> 1);
    end
  end

  // storage
  // The gated clock ticks only in cycles with write_en, so every tick writes
  // the entry at write_bin.
  wire       storage_clk;
  reg [12:0] storage [0:7];

  clock_gate u_storage_gate (
    .clk     (clk_rx),
    .en      (write_en),
    .test_en (scan_en),
    .gclk    (storage_clk)
  );

  always @(posedge storage_clk) begin
    storage[write_bin[2:0]] <= {capture_sob, capture_q, capture_i};
  end

  // read side, CORE_CLK
  wire [3:0] write_gray_sync;
  wire [2:0] lost_gray_sync;
  reg  [2:0] lost_seen;
  reg        overflow_q;

  sync_2ff #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  sync_2ff #(.WIDTH(3)) u_lost_gray_sync (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .d     (lost_gray),
    .q     (lost_gray_sync)
  );

  wire       read_en = fifo_pop & fifo_valid;
  wire [3:0] read_bin_next = read_bin + 4'd1;

  assign fifo_valid = (read_gray != write_gray_sync);
  assign fifo_data = storage[read_bin[2:0]];

  always @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_en) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // overflow pulses
  // The core clock is twice RXCLK, so one pulse a cycle keeps up with the
  // loss counter.
  wire [2:0] lost_sync_bin = {lost_gray_sync[2],
                              lost_gray_sync[2] ^ lost_gray_sync[1],
                              lost_gray_sync[2] ^ lost_gray_sync[1] ^ lost_gray_sync[0]};
  wire       lost_pending = (lost_sync_bin != lost_seen);

  always @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      lost_seen <= 3'd0;
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= lost_pending;
      if (lost_pending)
        lost_seen <= lost_seen + 3'd1;
    end
  end

  assign overflow = overflow_q;

endmodule
