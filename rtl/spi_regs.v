module spi_regs (
  input             clk,
  input             rst_n,
  input             scan_en,

  // spi_slave, sck domain
  input             spi_cs_n,
  input             rd_toggle,
  input             wr_toggle,
  input      [6:0]  addr,
  input      [31:0] wr_data,
  output reg [31:0] rd_data,

  // control
  output            soft_rx_reset,
  output            soft_dec_reset,
  output            soft_core_reset,
  output            enable,
  output     [2:0]  rx_align_slot,
  output     [7:0]  llr_scale,
  output reg        irq,

  // replica table commands
  output reg [2:0]  table_cmd,
  output     [5:0]  table_addr,
  output     [63:0] table_word,
  input             table_rd_valid,
  input      [63:0] table_rd_word,
  input      [2:0]  entry_state,
  input      [1:0]  entry_slot,

  // status
  input      [3:0]  epoch,
  input             proc_block,
  input      [2:0]  fill_slot,
  input             writer_aligned,
  input      [3:0]  slots_held,
  input             combine_busy,
  input             cancel_busy,

  // events
  input             ev_swap,
  input             ev_decoded,
  input             ev_undecoded,
  input      [5:0]  undecoded_count,
  input             ev_dec_drop,
  input             ev_dec_failed,
  input             ev_rx_overflow,
  input             ev_rx_skip,
  input             ev_rx_align,
  input             ev_send,
  input             ev_cancelled,
  input      [8:0]  estimate_cycles,
  input      [8:0]  cancel_cycles,
  input             ev_table_err
);

  localparam [31:0] CHIP_ID = 32'h50534943;
  localparam [15:0] REVISION = 16'h0300;

  // toggle handshake from the sck side
  wire [1:0] toggles;
  wire       deselected;
  reg        rd_seen;
  reg        wr_seen;
  reg        idle_seen;

  sync_2ff #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({wr_toggle, rd_toggle}),
    .q     (toggles)
  );

  // spi_cs_n is followed through the chip reset, so this synchronizer has no reset
  sync_2ff #(.WIDTH(1)) u_sync_select (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (deselected)
  );

  // a transfer cut by the chip reset is dropped: requests count only if spi_cs_n was high at the release or has been since
  always @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= deselected;
    end else if (deselected) begin
      idle_seen <= 1'b1;
    end
  end

  wire rd_request = idle_seen && (toggles[0] ^ rd_seen);
  wire wr_request = idle_seen && (toggles[1] ^ wr_seen);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_seen <= 1'b0;
      wr_seen <= 1'b0;
    end else begin
      rd_seen <= toggles[0];
      wr_seen <= toggles[1];
    end
  end

  // addr and wr_data are held by the sck side from well before the toggle until the next command
  wire write_ctrl   = wr_request && addr == 7'h01;
  wire write_irqs   = wr_request && addr == 7'h03;
  wire write_irqen  = wr_request && addr == 7'h04;
  wire write_align  = wr_request && addr == 7'h05;
  wire write_scale  = wr_request && addr == 7'h06;
  wire write_scr    = wr_request && addr == 7'h07;
  wire write_taddr  = wr_request && addr == 7'h08;
  wire write_tlo    = wr_request && addr == 7'h09;
  wire write_thi    = wr_request && addr == 7'h0A;
  wire write_tcmd   = wr_request && addr == 7'h0B;

  // read-write registers
  reg [3:0]  ctrl;
  reg [7:0]  irq_enable;
  reg [2:0]  align_slot;
  reg [7:0]  scale;
  reg [31:0] scratch;
  reg [5:0]  taddr;
  reg [31:0] table_lo;
  reg [31:0] table_hi;

  // configuration, clocked only for a write to one of its addresses
  wire config_clk;

  clock_gate u_config_gate (
    .clk     (clk),
    .en      (write_ctrl | write_irqen | write_align | write_taddr),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 4'd0;
      irq_enable <= 8'd0;
      align_slot <= 3'd0;
      taddr <= 6'd0;
    end else begin
      if (write_ctrl) begin
        ctrl <= {wr_data[8], wr_data[2:0]};
      end
      if (write_irqen) begin
        irq_enable <= wr_data[7:0];
      end
      if (write_align) begin
        align_slot <= wr_data[2:0];
      end
      if (write_taddr) begin
        taddr <= wr_data[5:0];
      end
    end
  end

  // scale stays on the free clock because its reset value is not zero
  // The bench holds rst_n low from time zero, which gives no falling edge, so
  // a gated flop would see its reset only on a clock edge that never comes.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 8'd16;
    end else if (write_scale) begin
      scale <= wr_data[7:0];
    end
  end

  // scratch
  wire scratch_clk;

  clock_gate u_scratch_gate (
    .clk     (clk),
    .en      (write_scr),
    .test_en (scan_en),
    .gclk    (scratch_clk)
  );

  always @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= wr_data;
    end
  end

  assign soft_rx_reset = ctrl[0];
  assign soft_dec_reset = ctrl[1];
  assign soft_core_reset = ctrl[2];
  assign enable = ctrl[3];
  assign rx_align_slot = align_slot;
  assign llr_scale = scale;

  // table word, written by the host or by a table read
  wire table_lo_clk;
  wire table_hi_clk;

  clock_gate u_table_lo_gate (
    .clk     (clk),
    .en      (table_rd_valid | write_tlo),
    .test_en (scan_en),
    .gclk    (table_lo_clk)
  );

  clock_gate u_table_hi_gate (
    .clk     (clk),
    .en      (table_rd_valid | write_thi),
    .test_en (scan_en),
    .gclk    (table_hi_clk)
  );

  always @(posedge table_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_lo <= 32'd0;
    end else begin
      table_lo <= table_rd_valid ? table_rd_word[31:0] : wr_data;
    end
  end

  always @(posedge table_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_hi <= 32'd0;
    end else begin
      table_hi <= table_rd_valid ? table_rd_word[63:32] : wr_data;
    end
  end

  assign table_addr = taddr;
  assign table_word = {table_hi, table_lo};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_cmd <= 3'd0;
    end else if (write_tcmd) begin
      table_cmd <= wr_data[2:0];
    end else begin
      table_cmd <= 3'd0;
    end
  end

  // interrupt status, an event in the same cycle as its clear wins
  wire [7:0] irq_events = {ev_rx_skip, ev_table_err, ev_rx_overflow, ev_rx_align,
                           ev_dec_drop, ev_undecoded, ev_decoded, ev_swap};
  reg  [7:0] irq_status;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 8'd0;
    end else if (write_irqs) begin
      irq_status <= (irq_status & ~wr_data[7:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // counters
  wire [15:0] cnt_decoded;
  wire [15:0] cnt_undecoded;
  wire [15:0] cnt_dec_dropped;
  wire [15:0] cnt_dec_failed;
  wire [15:0] cnt_rx_dropped;
  wire [15:0] cnt_rx_skipped;
  wire [15:0] cnt_rx_align;
  wire [15:0] cnt_sends;
  wire [15:0] cnt_cancelled;
  wire [15:0] cnt_swaps;

  sat_counter u_cnt_decoded     (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_decoded),     .count(cnt_decoded));
  sat_counter #(.STEP_WIDTH(6)) u_cnt_undecoded (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (ev_undecoded ? undecoded_count : 6'd0),
    .count   (cnt_undecoded)
  );
  sat_counter u_cnt_dec_dropped (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_dec_drop),    .count(cnt_dec_dropped));
  sat_counter u_cnt_dec_failed  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_dec_failed),  .count(cnt_dec_failed));
  sat_counter u_cnt_rx_dropped  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_rx_overflow), .count(cnt_rx_dropped));
  sat_counter u_cnt_rx_skipped  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_rx_skip),     .count(cnt_rx_skipped));
  sat_counter u_cnt_rx_align    (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_rx_align),    .count(cnt_rx_align));
  sat_counter u_cnt_sends       (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_send),        .count(cnt_sends));
  sat_counter u_cnt_cancelled   (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_cancelled),   .count(cnt_cancelled));
  sat_counter u_cnt_swaps       (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .step(ev_swap),        .count(cnt_swaps));

  // longest passes
  reg [8:0] max_estimate;
  reg [8:0] max_cancel;

  wire longest_clk;

  clock_gate u_longest_gate (
    .clk     (clk),
    .en      (ev_cancelled),
    .test_en (scan_en),
    .gclk    (longest_clk)
  );

  always @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_estimate <= 9'd0;
      max_cancel <= 9'd0;
    end else begin
      if (estimate_cycles > max_estimate) begin
        max_estimate <= estimate_cycles;
      end
      if (cancel_cycles > max_cancel) begin
        max_cancel <= cancel_cycles;
      end
    end
  end

  // release number, major in 15:8 and minor in 7:0
  // Each bit has a tie cell of its own, so a metal-only release can change it.
  wire [15:0] rev;

  rev_bit #(.VALUE(REVISION[0]))  u_rev_0  (.value(rev[0]));
  rev_bit #(.VALUE(REVISION[1]))  u_rev_1  (.value(rev[1]));
  rev_bit #(.VALUE(REVISION[2]))  u_rev_2  (.value(rev[2]));
  rev_bit #(.VALUE(REVISION[3]))  u_rev_3  (.value(rev[3]));
  rev_bit #(.VALUE(REVISION[4]))  u_rev_4  (.value(rev[4]));
  rev_bit #(.VALUE(REVISION[5]))  u_rev_5  (.value(rev[5]));
  rev_bit #(.VALUE(REVISION[6]))  u_rev_6  (.value(rev[6]));
  rev_bit #(.VALUE(REVISION[7]))  u_rev_7  (.value(rev[7]));
  rev_bit #(.VALUE(REVISION[8]))  u_rev_8  (.value(rev[8]));
  rev_bit #(.VALUE(REVISION[9]))  u_rev_9  (.value(rev[9]));
  rev_bit #(.VALUE(REVISION[10])) u_rev_10 (.value(rev[10]));
  rev_bit #(.VALUE(REVISION[11])) u_rev_11 (.value(rev[11]));
  rev_bit #(.VALUE(REVISION[12])) u_rev_12 (.value(rev[12]));
  rev_bit #(.VALUE(REVISION[13])) u_rev_13 (.value(rev[13]));
  rev_bit #(.VALUE(REVISION[14])) u_rev_14 (.value(rev[14]));
  rev_bit #(.VALUE(REVISION[15])) u_rev_15 (.value(rev[15]));

  // read value, taken when the command byte arrives
  wire [31:0] status = {14'd0, cancel_busy, combine_busy, 3'd0, slots_held, writer_aligned,
                        fill_slot, proc_block, epoch};
  reg  [31:0] read_value;

  always @(*) begin
    case (addr)
      7'h00:   read_value = CHIP_ID;
      7'h01:   read_value = {23'd0, ctrl[3], 5'd0, ctrl[2:0]};
      7'h02:   read_value = status;
      7'h03:   read_value = {24'd0, irq_status};
      7'h04:   read_value = {24'd0, irq_enable};
      7'h05:   read_value = {29'd0, align_slot};
      7'h06:   read_value = {24'd0, scale};
      7'h07:   read_value = scratch;
      7'h08:   read_value = {26'd0, taddr};
      7'h09:   read_value = table_lo;
      7'h0A:   read_value = table_hi;
      7'h0C:   read_value = {26'd0, entry_slot, 1'b0, entry_state};
      7'h0D:   read_value = {16'd0, rev};
      7'h10:   read_value = {16'd0, cnt_decoded};
      7'h11:   read_value = {16'd0, cnt_undecoded};
      7'h12:   read_value = {16'd0, cnt_dec_dropped};
      7'h13:   read_value = {16'd0, cnt_dec_failed};
      7'h14:   read_value = {16'd0, cnt_rx_dropped};
      7'h15:   read_value = {16'd0, cnt_rx_skipped};
      7'h16:   read_value = {16'd0, cnt_rx_align};
      7'h17:   read_value = {16'd0, cnt_sends};
      7'h18:   read_value = {16'd0, cnt_cancelled};
      7'h19:   read_value = {16'd0, cnt_swaps};
      7'h1A:   read_value = {23'd0, max_estimate};
      7'h1B:   read_value = {23'd0, max_cancel};
      default: read_value = 32'd0;
    endcase
  end

  wire rd_data_clk;

  clock_gate u_rd_data_gate (
    .clk     (clk),
    .en      (rd_request),
    .test_en (scan_en),
    .gclk    (rd_data_clk)
  );

  always @(posedge rd_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
    end else begin
      rd_data <= read_value;
    end
  end

endmodule
