`timescale 1ns/1ps

module two_lane_room_tb #(
  parameter integer LANES = 2
);

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real RX_PERIOD_NS = 17.36;
  localparam real DCLK_PERIOD_NS = 16.0;
  localparam real SCK_HALF_NS = 50.0;
  localparam real RX_DELAY_NS = 4.0;
  localparam real DEC_DELAY_NS = 4.0;
  localparam integer BLOCK = 4096;
  localparam integer SCALE = 32;

  // a cancellation reads 512 / LANES units to estimate and as many to cancel,
  // and its last write-back lands five cycles after its last read, while RX
  // brings a symbol every two core cycles
  localparam integer CANCEL_SYMBOLS = (2 * 512 / LANES + 5 + 1) / 2;

  // symbols between the start of a frame or a write and the event it places
  localparam integer FRAME_LEAD = 245;
  localparam integer WRITE_LEAD = 228;

  localparam [6:0] CTRL = 7'h01;
  localparam [6:0] IRQ_STATUS = 7'h03;
  localparam [6:0] IRQ_ENABLE = 7'h04;
  localparam [6:0] LLR_SCALE = 7'h06;
  localparam [6:0] TABLE_ADDR = 7'h08;
  localparam [6:0] TABLE_LO = 7'h09;
  localparam [6:0] TABLE_HI = 7'h0A;
  localparam [6:0] TABLE_CMD = 7'h0B;
  localparam [6:0] ENTRY = 7'h0C;
  localparam [6:0] CNT_UNDECODED = 7'h11;
  localparam [6:0] CNT_DEC_DROPPED = 7'h12;
  localparam [6:0] RX_DROPPED = 7'h14;
  localparam [6:0] CNT_RX_ALIGN_ERR = 7'h16;
  localparam [6:0] CNT_CANCELLED = 7'h18;
  localparam [6:0] CNT_SWAPS = 7'h19;

  localparam [31:0] CTRL_ENABLE = 32'h100;

  // epochs 1 to 7 return a frame with the given symbols still to be received
  // in the filling block, and epochs 8 to 13 set an entry valid with the given
  // number left at the 40th SCK edge of the TABLE_CMD write
  localparam integer CANCEL_EPOCHS = 7;
  localparam integer COMBINE_EPOCHS = 6;
  localparam integer LAST_EPOCH = CANCEL_EPOCHS + COMBINE_EPOCHS + 1;
  integer accept_at [1:CANCEL_EPOCHS] = '{150, 290, 170, 190, 310, 160, 180};
  integer valid_at [1:COMBINE_EPOCHS] = '{590, 580, 578, 577, 576, 575};

  reg core_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg dclk = 1'b0;
  reg rst_n = 1'b0;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg rx_i_valid = 1'b0;
  reg [5:0] rx_i_data = 6'd0;
  reg rx_q_sob = 1'b0;
  reg [5:0] rx_q_data = 6'd0;
  reg [3:0] dec_data = 4'd0;
  reg dec_valid = 1'b0;
  reg dec_last = 1'b0;

  wire spi_miso;
  wire irq;
  wire tx_a_valid;
  wire [5:0] tx_a_data;
  wire tx_clk;
  wire tx_b_sob;
  wire [5:0] tx_b_data;

  pamir_core #(.LANES(LANES)) dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .rx_clk     (rx_clk),
    .rx_i_valid (rx_i_valid),
    .rx_i_data  (rx_i_data),
    .rx_q_sob   (rx_q_sob),
    .rx_q_data  (rx_q_data),
    .tx_a_valid (tx_a_valid),
    .tx_a_data  (tx_a_data),
    .tx_clk     (tx_clk),
    .tx_b_sob   (tx_b_sob),
    .tx_b_data  (tx_b_data),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dclk       (dclk),
    .dec_last   (dec_last)
  );

  // clocks
  initial begin
    #1.0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #5.3;
    forever #(DCLK_PERIOD_NS / 2.0) dclk = ~dclk;
  end

  integer failures = 0;

  task automatic fail(input string what);
    failures = failures + 1;
    $display("FAIL %s", what);
  endtask

  initial begin
    #((LAST_EPOCH + 2) * BLOCK * RX_PERIOD_NS);
    $display("TWO LANE ROOM FAIL, watchdog at %0.0f ns", $realtime);
    $finish;
  end

  // RX symbols, a fixed function of their number
  function automatic integer rx_value(input integer number, input integer lane);
    reg [31:0] x;
    x = number * 32'h9E3779B1 + lane * 32'h7F4A7C15 + 32'h1234567;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return $signed(x[5:0]);
  endfunction

  // demodulator at the full rate
  integer rx_count = 0;
  reg rx_running = 1'b0;

  always @(posedge rx_clk) begin
    #(RX_DELAY_NS);
    if (rx_running) begin
      rx_i_valid = 1'b1;
      rx_q_sob = rx_count % 512 == 0;
      rx_i_data = rx_value(rx_count, 0);
      rx_q_data = rx_value(rx_count, 1);
      rx_count = rx_count + 1;
    end else begin
      rx_i_valid = 1'b0;
      rx_q_sob = 1'b0;
    end
  end

  // symbols still to be received in the filling block of the given epoch
  function automatic integer left_in(input integer epoch);
    return BLOCK * (epoch + 1) - rx_count;
  endfunction

  // entries: epoch e works on block (e - 1) mod 2, filled in epoch e - 1
  reg [63:0] words [0:63];

  function automatic [63:0] pack_word(input integer count, input [17:0] first, input [17:0] second,
                                      input [17:0] third);
    return {8'd0, third, second, first, 2'(count)};
  endfunction

  function automatic [17:0] replica(input integer slot, input integer offset, input integer phase);
    return {8'(phase), 7'(offset), 3'(slot)};
  endfunction

  function automatic integer block_of(input integer epoch);
    return (epoch - 1) % 2;
  endfunction

  function automatic integer entry_of(input integer epoch);
    return 32 * block_of(epoch) + (epoch <= CANCEL_EPOCHS ? 3 : 7);
  endfunction

  function automatic [63:0] word_of(input integer epoch);
    if (epoch <= CANCEL_EPOCHS)
      return pack_word(1, replica(0, 0, 0), 18'd0, 18'd0);
    return pack_word(3, replica(0, 0, 0), replica(3, 21, 64), replica(6, 90, 192));
  endfunction

  // LLRs from the samples as received, with the phases whose C and S are exact
  function automatic integer sat6(input longint value);
    return value > 31 ? 31 : value < -32 ? -32 : int'(value);
  endfunction

  task automatic expected_llr(input integer epoch, input [63:0] word, input integer symbol,
                              output integer llr_i, output integer llr_q);
    longint sum_i;
    longint sum_q;
    longint sample_i;
    longint sample_q;
    longint cosine;
    longint sine;
    integer m;
    integer number;
    reg [17:0] fields;
    sum_i = 0;
    sum_q = 0;
    for (m = 0; m < word[1:0]; m = m + 1) begin
      fields = word[2 + 18 * m +: 18];
      number = BLOCK * (epoch - 1) + 512 * fields[2:0] + 4 * fields[9:3] + symbol;
      sample_i = 4 * rx_value(number, 0);
      sample_q = 4 * rx_value(number, 1);
      case (fields[17:10])
        8'd0: begin cosine = 511; sine = 0; end
        8'd64: begin cosine = 0; sine = 511; end
        8'd128: begin cosine = -511; sine = 0; end
        default: begin cosine = 0; sine = -511; end
      endcase
      sum_i = sum_i + sample_i * cosine + sample_q * sine;
      sum_q = sum_q + sample_q * cosine - sample_i * sine;
    end
    llr_i = sat6((sum_i * SCALE + 32768) >>> 16);
    llr_q = sat6((sum_q * SCALE + 32768) >>> 16);
  endtask

  // block-level record per epoch
  integer cycle = 0;
  integer epoch = 0;
  integer swap_cycle [0:LAST_EPOCH + 1];
  integer accept_cycle [0:LAST_EPOCH];
  integer accept_left [0:LAST_EPOCH];
  integer cancel_start_cycle [0:LAST_EPOCH];
  integer cancel_start_left [0:LAST_EPOCH];
  integer cancel_end_cycle [0:LAST_EPOCH];
  integer combine_start_cycle [0:LAST_EPOCH];
  integer combine_start_left [0:LAST_EPOCH];
  integer combine_start_room [0:LAST_EPOCH];
  integer combine_read_cycle [0:LAST_EPOCH];
  integer combine_end_cycle [0:LAST_EPOCH];
  integer tx_end_cycle [0:LAST_EPOCH];
  integer cancel_epoch = 0;
  integer combine_epoch = 0;
  reg combine_was_active = 1'b0;

  initial begin : clear_record
    integer k;
    for (k = 0; k <= LAST_EPOCH; k = k + 1) begin
      swap_cycle[k] = -1;
      accept_cycle[k] = -1;
      accept_left[k] = -1;
      cancel_start_cycle[k] = -1;
      cancel_start_left[k] = -1;
      cancel_end_cycle[k] = -1;
      combine_start_cycle[k] = -1;
      combine_start_left[k] = -1;
      combine_start_room[k] = -1;
      combine_read_cycle[k] = -1;
      combine_end_cycle[k] = -1;
      tx_end_cycle[k] = -1;
    end
    swap_cycle[LAST_EPOCH + 1] = -1;
  end

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (rst_n && dut.u_rx_writer.swap === 1'b1) begin
      epoch = epoch + 1;
      if (epoch <= LAST_EPOCH + 1)
        swap_cycle[epoch] = cycle;
    end
    if (epoch <= LAST_EPOCH) begin
      if (dut.u_scheduler.result_en === 1'b1) begin
        accept_cycle[epoch] = cycle;
        accept_left[epoch] = left_in(epoch);
      end
      if (dut.u_scheduler.cancel_start === 1'b1) begin
        cancel_epoch = epoch;
        cancel_start_cycle[epoch] = cycle;
        cancel_start_left[epoch] = left_in(epoch);
      end
      if (dut.u_scheduler.comb_start === 1'b1) begin
        combine_epoch = epoch;
        combine_start_cycle[epoch] = cycle;
        combine_start_left[epoch] = left_in(epoch);
        combine_start_room[epoch] = dut.u_rx_writer.remaining;
      end
    end
    if (dut.u_scheduler.cancel_done === 1'b1)
      cancel_end_cycle[cancel_epoch] = cycle;
    if (dut.u_combiner.m_valid === 1'b1)
      combine_read_cycle[combine_epoch] = cycle;
    if (combine_was_active && dut.u_scheduler.combine_active !== 1'b1)
      combine_end_cycle[combine_epoch] = cycle;
    combine_was_active = dut.u_scheduler.combine_active === 1'b1;
  end

  // decoder: LLR check and hard decisions
  integer symbol = 0;
  integer misses = 0;
  integer first_miss = -1;
  integer burst_epoch = 0;
  integer frame_epoch = 0;
  integer frames_due = 0;
  integer sends = 0;
  reg in_burst = 1'b0;
  reg [5:0] burst_index;
  reg [1:0] burst_slot;
  reg [15:0] frame_header;
  reg [1023:0] hard_bits;
  string miss_text;

  always @(posedge tx_clk) begin : tx_monitor
    integer llr_i;
    integer llr_q;
    if (tx_a_valid === 1'b1 && tx_b_sob === 1'b1) begin
      if (in_burst)
        fail($sformatf("epoch %0d: header inside a burst", epoch));
      burst_index = tx_a_data;
      burst_slot = tx_b_data[5:4];
      burst_epoch = epoch;
      sends = sends + 1;
      if (tx_a_data != entry_of(epoch) || tx_b_data[3:0] != epoch % 16)
        fail($sformatf("epoch %0d: burst of entry %0d with epoch %0d, expected entry %0d", epoch, tx_a_data,
                       tx_b_data[3:0], entry_of(epoch)));
      symbol = 0;
      misses = 0;
      in_burst = 1'b1;
    end else if (tx_a_valid === 1'b1 && in_burst) begin
      expected_llr(burst_epoch, words[burst_index], symbol, llr_i, llr_q);
      if ($signed(tx_a_data) != llr_i || $signed(tx_b_data) != llr_q) begin
        if (misses == 0)
          miss_text = $sformatf("first at symbol %0d, (%0d, %0d) for (%0d, %0d)", symbol, $signed(tx_a_data),
                                $signed(tx_b_data), llr_i, llr_q);
        misses = misses + 1;
      end
      hard_bits[2 * symbol] = tx_a_data[5];
      hard_bits[2 * symbol + 1] = tx_b_data[5];
      symbol = symbol + 1;
      if (symbol == 512) begin
        in_burst = 1'b0;
        tx_end_cycle[burst_epoch] = cycle;
        if (misses != 0)
          fail($sformatf("epoch %0d: %0d of 512 LLRs of entry %0d differ from the samples as received, %s",
                         burst_epoch, misses, burst_index, miss_text));
        if (burst_epoch <= CANCEL_EPOCHS) begin
          frame_header = {3'b000, 1'b1, 4'(burst_epoch), burst_slot, burst_index};
          frame_epoch = burst_epoch;
          frames_due = frames_due + 1;
        end
      end
    end else if (in_burst) begin
      in_burst = 1'b0;
      fail($sformatf("epoch %0d: burst of entry %0d cut after %0d symbols", burst_epoch, burst_index, symbol));
    end
  end

  // decoder: frames placed against the symbols left
  initial begin : decoder
    integer frames_sent;
    integer k;
    integer m;
    frames_sent = 0;
    forever begin
      wait (frames_due > frames_sent);
      frames_sent = frames_sent + 1;
      while (left_in(frame_epoch) > accept_at[frame_epoch] + FRAME_LEAD)
        @(posedge rx_clk);
      @(posedge dclk);
      for (k = 0; k < 260; k = k + 1) begin
        #(DEC_DELAY_NS);
        m = k - 4;
        dec_valid = 1'b1;
        dec_data = k < 4 ? frame_header[4 * k +: 4] : hard_bits[4 * m +: 4];
        dec_last = k == 259;
        @(posedge dclk);
      end
      #(DEC_DELAY_NS);
      dec_valid = 1'b0;
      dec_last = 1'b0;
      dec_data = 4'd0;
    end
  end

  // host: SPI mode 0 at 10 MHz
  task automatic spi_transfer(input [7:0] command, input [31:0] data, output [31:0] value);
    integer k;
    integer bits;
    reg [47:0] frame;
    frame = command[7] ? {command, 40'd0} : {command, data, 8'd0};
    bits = command[7] ? 48 : 40;
    value = 32'd0;
    spi_cs_n = 1'b0;
    for (k = 0; k < bits; k = k + 1) begin
      spi_mosi = frame[47 - k];
      #(SCK_HALF_NS);
      spi_sck = 1'b1;
      if (k >= 16)
        value = {value[30:0], spi_miso};
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SCK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SCK_HALF_NS);
  endtask

  task automatic write_register(input [6:0] address, input [31:0] data);
    reg [31:0] ignored;
    spi_transfer({1'b0, address}, data, ignored);
  endtask

  task automatic read_register(input [6:0] address, output [31:0] value);
    spi_transfer({1'b1, address}, 32'd0, value);
  endtask

  task automatic load_entry(input integer for_epoch);
    integer index;
    index = entry_of(for_epoch);
    words[index] = word_of(for_epoch);
    write_register(TABLE_ADDR, index);
    write_register(TABLE_LO, words[index][31:0]);
    write_register(TABLE_HI, words[index][63:32]);
    write_register(TABLE_CMD, for_epoch <= CANCEL_EPOCHS ? 32'd5 : 32'd1);
  endtask

  // judgement of a finished epoch
  integer combines_near_room = 0;

  task automatic judge(input integer done, input integer cancelled_before, input integer cancelled_at_swap,
                       input integer cancelled_after, input integer undecoded_step, input [2:0] entry_state);
    integer expected;
    integer swap_at;
    string name;
    string outcome;
    name = $sformatf("epoch %0d", done);
    swap_at = swap_cycle[done + 1];
    if (entry_state != 3'd0)
      fail($sformatf("%s: entry %0d reads state %0d after the swap, expected IDLE", name, entry_of(done),
                     entry_state));
    if (cancelled_after != cancelled_at_swap)
      fail($sformatf("%s: CNT_CANCELLED rose by %0d after the swap", name, cancelled_after - cancelled_at_swap));

    if (done <= CANCEL_EPOCHS) begin
      expected = accept_at[done] >= CANCEL_SYMBOLS ? 1 : 0;
      if (accept_cycle[done] < 0) begin
        fail($sformatf("%s: the frame of entry %0d was not taken", name, entry_of(done)));
      end else begin
        if (cancel_start_cycle[done] < 0)
          outcome = "not started";
        else if (cancel_end_cycle[done] >= 0 && cancel_end_cycle[done] < swap_at)
          outcome = $sformatf("started with %0d left and ended %0d cycles before the swap", cancel_start_left[done],
                              swap_at - cancel_end_cycle[done]);
        else if (cancel_end_cycle[done] >= 0)
          outcome = $sformatf("started with %0d left and ended %0d cycles after the swap", cancel_start_left[done],
                              cancel_end_cycle[done] - swap_at);
        else
          outcome = $sformatf("started with %0d left and never ended", cancel_start_left[done]);
        $display("%s: frame taken with %0d symbols to receive, cancellation %s", name, accept_left[done], outcome);
        if (accept_left[done] < accept_at[done] - 10 || accept_left[done] > accept_at[done] + 10)
          fail($sformatf("%s: frame taken with %0d symbols to receive, planned %0d", name, accept_left[done],
                         accept_at[done]));
      end
      if (cancel_start_cycle[done] >= 0 && (cancel_end_cycle[done] < 0 || cancel_end_cycle[done] >= swap_at))
        fail($sformatf("%s: a cancellation started with %0d symbols to receive ran past the swap", name,
                       cancel_start_left[done]));
      if (cancelled_at_swap - cancelled_before != expected)
        fail($sformatf("%s: CNT_CANCELLED rose by %0d before the swap, expected %0d", name,
                       cancelled_at_swap - cancelled_before, expected));
      if (undecoded_step != 1 - expected)
        fail($sformatf("%s: CNT_UNDECODED rose by %0d at the swap, expected %0d", name, undecoded_step,
                       1 - expected));
    end else begin
      if (cancelled_at_swap != cancelled_before)
        fail($sformatf("%s: CNT_CANCELLED rose by %0d with no frame returned", name,
                       cancelled_at_swap - cancelled_before));
      if (undecoded_step != 1)
        fail($sformatf("%s: CNT_UNDECODED rose by %0d at the swap, expected 1", name, undecoded_step));
      if (combine_start_cycle[done] < 0) begin
        $display("%s: set valid with %0d symbols to receive, no combine started", name,
                 valid_at[done - CANCEL_EPOCHS]);
      end else begin
        $display("%s: set valid with %0d left, combine started with %0d left (remaining %0d); last read %0d, end %0d, last TX symbol %0d cycles before the swap",
                 name, valid_at[done - CANCEL_EPOCHS], combine_start_left[done], combine_start_room[done],
                 swap_at - combine_read_cycle[done], swap_at - combine_end_cycle[done], swap_at - tx_end_cycle[done]);
        if (combine_start_left[done] < 560)
          fail($sformatf("%s: a combine started with %0d symbols to receive", name, combine_start_left[done]));
        if (combine_start_left[done] <= 575)
          combines_near_room = combines_near_room + 1;
        if (combine_read_cycle[done] >= swap_at || combine_end_cycle[done] < 0 || combine_end_cycle[done] >= swap_at)
          fail($sformatf("%s: a combine started with %0d symbols to receive ended after the swap", name,
                         combine_start_left[done]));
        if (tx_end_cycle[done] < 0 || tx_end_cycle[done] >= swap_at)
          fail($sformatf("%s: the burst of a combine started with %0d symbols to receive ended after the swap", name,
                         combine_start_left[done]));
      end
    end
  endtask

  initial begin : host
    integer e;
    integer cancelled_before;
    integer undecoded_before;
    reg [31:0] cancelled_at_swap;
    reg [31:0] cancelled_after;
    reg [31:0] undecoded;
    reg [31:0] entry;
    reg [31:0] value;

    #200.0;
    rst_n = 1'b1;
    #300.0;
    write_register(IRQ_ENABLE, 32'd1);
    write_register(LLR_SCALE, SCALE);
    write_register(CTRL, CTRL_ENABLE);
    load_entry(1);
    rx_running = 1'b1;

    cancelled_before = 0;
    undecoded_before = 0;
    for (e = 1; e <= LAST_EPOCH; e = e + 1) begin
      wait (irq === 1'b1);
      read_register(CNT_CANCELLED, cancelled_at_swap);
      write_register(IRQ_STATUS, 32'hFF);
      read_register(CNT_UNDECODED, undecoded);
      entry = 32'd0;
      if (e >= 2) begin
        write_register(TABLE_ADDR, entry_of(e - 1));
        read_register(ENTRY, entry);
      end
      read_register(CNT_CANCELLED, cancelled_after);
      if (e >= 2)
        judge(e - 1, cancelled_before, cancelled_at_swap, cancelled_after, undecoded - undecoded_before, entry[2:0]);
      cancelled_before = cancelled_after;
      undecoded_before = undecoded;

      if (e < LAST_EPOCH - 1)
        load_entry(e + 1);

      // combine epochs: timed set-valid
      if (e > CANCEL_EPOCHS && e < LAST_EPOCH) begin
        write_register(TABLE_ADDR, entry_of(e));
        while (left_in(e) > valid_at[e - CANCEL_EPOCHS] + WRITE_LEAD)
          @(posedge rx_clk);
        write_register(TABLE_CMD, 32'd4);
      end
    end

    rx_running = 1'b0;
    #2000.0;
    read_register(RX_DROPPED, value);
    if (value != 0)
      fail($sformatf("RX_DROPPED reads %0d", value));
    read_register(CNT_RX_ALIGN_ERR, value);
    if (value != 0)
      fail($sformatf("CNT_RX_ALIGN_ERR reads %0d", value));
    read_register(CNT_DEC_DROPPED, value);
    if (value != 0)
      fail($sformatf("CNT_DEC_DROPPED reads %0d", value));
    read_register(CNT_SWAPS, value);
    if (value != LAST_EPOCH)
      fail($sformatf("CNT_SWAPS reads %0d, expected %0d", value, LAST_EPOCH));
    if (combines_near_room == 0)
      fail("no combine started within 15 symbols of its room of 560");

    if (failures == 0)
      $display("TWO LANE ROOM PASS, %0d epochs, %0d bursts, %0d combines started within 15 symbols of the room",
               LAST_EPOCH, sends, combines_near_room);
    else
      $display("TWO LANE ROOM FAIL, %0d failures in %0d epochs", failures, LAST_EPOCH);
    $finish;
  end

endmodule
