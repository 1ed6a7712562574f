module tx_output (
  input         clk_core,
  input         rst_dp_n,
  input         clk_txdiv,
  input         rst_txdiv_n,
  input         scan_en,
  input         llr_valid,
  input  [12:0] llr_data,
  output        llr_ready,
  output        tx_a_valid,
  output [5:0]  tx_a_data,
  output        tx_clk,
  output        tx_b_sob,
  output [5:0]  tx_b_data
);

  // joint reset of both sides
  // Either reset clears the pointers on both sides, so a reset of one side
  // alone leaves no stale entries. Each side releases on its own clock. In
  // shift the release flops are bypassed to keep the resets controllable.
  wire pair_reset_n = rst_dp_n & rst_txdiv_n;
  wire write_reset_q;
  wire read_reset_q;

  sync_2ff u_write_reset_sync (
    .clk   (clk_core),
    .rst_n (pair_reset_n),
    .d     (1'b1),
    .q     (write_reset_q)
  );

  sync_2ff u_read_reset_sync (
    .clk   (clk_txdiv),
    .rst_n (pair_reset_n),
    .d     (1'b1),
    .q     (read_reset_q)
  );

  wire write_rst_n = scan_en ? rst_dp_n : write_reset_q;
  wire read_rst_n = scan_en ? rst_txdiv_n : read_reset_q;

  // pointers
  reg [4:0] write_bin;
  reg [4:0] write_gray;
  reg [4:0] read_bin;
  reg [4:0] read_gray;

  // write side, CORE_CLK
  wire       write_open;
  wire [4:0] read_gray_sync;

  sync_2ff u_write_open_sync (
    .clk   (clk_core),
    .rst_n (write_rst_n),
    .d     (read_reset_q),
    .q     (write_open)
  );

  sync_2ff #(.WIDTH(5)) u_read_gray_sync (
    .clk   (clk_core),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  wire       full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
  wire       write_en = llr_valid & llr_ready;
  wire [4:0] write_bin_next = write_bin + 5'd1;

  assign llr_ready = write_open & ~full;

  always @(posedge clk_core or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_en) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // storage, clocked only for a write
  reg  [12:0] storage [0:15];
  wire        storage_clk;

  clock_gate u_storage_gate (
    .clk     (clk_core),
    .en      (write_en),
    .test_en (scan_en),
    .gclk    (storage_clk)
  );

  always @(posedge storage_clk) begin
    storage[write_bin[3:0]] <= llr_data;
  end

  // read side, TXCLK_DIV
  wire [4:0] write_gray_sync;

  sync_2ff #(.WIDTH(5)) u_write_gray_sync (
    .clk   (clk_txdiv),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  wire [4:0] write_sync_bin;

  assign write_sync_bin[4] = write_gray_sync[4];
  assign write_sync_bin[3] = write_sync_bin[4] ^ write_gray_sync[3];
  assign write_sync_bin[2] = write_sync_bin[3] ^ write_gray_sync[2];
  assign write_sync_bin[1] = write_sync_bin[2] ^ write_gray_sync[1];
  assign write_sync_bin[0] = write_sync_bin[1] ^ write_gray_sync[0];

  wire [4:0]  fill = write_sync_bin - read_bin;
  wire [12:0] head = storage[read_bin[3:0]];
  wire        head_sob = head[12];

  // burst control
  // A burst starts only on a header with at least eight symbols queued.
  // The combiner runs ahead of TX from there, so the 513 symbols leave on
  // consecutive cycles. Symbols found at the head outside a burst are the
  // tail of a burst cut by a reset and are dropped.
  reg       sending;
  reg [9:0] remaining;

  wire empty = (fill == 5'd0);
  wire start = ~sending & head_sob & (fill[4] | fill[3]);
  wire advance = sending & ~empty;
  wire discard = ~sending & ~empty & ~head_sob;
  wire send = start | advance;
  wire read_en = send | discard;

  // gated read branch
  // Every tick of read_clock is a read, so these flops carry no enable.
  wire read_clock;

  clock_gate u_read_gate (
    .clk     (clk_txdiv),
    .en      (read_en),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  wire [4:0] read_bin_next = read_bin + 5'd1;

  always @(posedge read_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
      sending <= 1'b0;
      remaining <= 10'd0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      if (start) begin
        sending <= 1'b1;
        remaining <= 10'd512;
      end else if (sending) begin
        sending <= (remaining != 10'd1);
        remaining <= remaining - 10'd1;
      end
    end
  end

  // launch flops
  reg       launch_a_valid;
  reg [5:0] launch_a_data;
  reg       launch_b_sob;
  reg [5:0] launch_b_data;

  always @(posedge clk_txdiv or negedge read_rst_n) begin
    if (!read_rst_n) begin
      launch_a_valid <= 1'b0;
      launch_a_data <= 6'd0;
      launch_b_sob <= 1'b0;
      launch_b_data <= 6'd0;
    end else begin
      launch_a_valid <= send;
      launch_a_data <= send ? head[5:0] : 6'd0;
      launch_b_sob <= start;
      launch_b_data <= send ? head[11:6] : 6'd0;
    end
  end

  assign tx_a_valid = launch_a_valid;
  assign tx_a_data = launch_a_data;
  assign tx_b_sob = launch_b_sob;
  assign tx_b_data = launch_b_data;

  // forwarded clock
  // The constant-input mux inverts TXCLK_DIV with a delay close to the launch
  // flops' clock-to-output, so tx_clk falls as the data changes.
  clock_mux u_tx_clock (
    .clk0    (1'b1),
    .clk1    (1'b0),
    .sel     (clk_txdiv),
    .clk_out (tx_clk)
  );

endmodule
