`timescale 1ns/1ps

module dec_reset_frame_tb;

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real RX_PERIOD_NS = 17.36;
  localparam real DCLK_PERIOD_NS = 16.0;
  localparam real SCK_HALF_NS = 50.0;
  localparam real RX_DELAY_NS = 4.0;
  localparam real DEC_DELAY_NS = 4.0;
  localparam real LAST_EDGE_NS = 3950.0;
  localparam integer FRAME_NIBBLES = 260;
  localparam integer CORE_PERIOD_PS = 8680;
  localparam integer FIRST_CORE_EDGE_PS = 5340;

  localparam [6:0] ID = 7'h00;
  localparam [6:0] CTRL = 7'h01;
  localparam [6:0] STATUS = 7'h02;
  localparam [6:0] TABLE_ADDR = 7'h08;
  localparam [6:0] TABLE_LO = 7'h09;
  localparam [6:0] TABLE_HI = 7'h0A;
  localparam [6:0] TABLE_CMD = 7'h0B;
  localparam [6:0] ENTRY = 7'h0C;
  localparam [6:0] CNT_DECODED = 7'h10;
  localparam [6:0] CNT_DEC_DROPPED = 7'h12;
  localparam [6:0] CNT_SENDS = 7'h17;
  localparam [6:0] CNT_CANCELLED = 7'h18;

  localparam [31:0] CTRL_DEC_RESET = 32'h002;
  localparam [31:0] CTRL_CORE_RESET = 32'h004;
  localparam [31:0] CTRL_ENABLE = 32'h100;

  localparam [2:0] PENDING = 3'd1;
  localparam [2:0] SENT = 3'd2;
  localparam [2:0] DECODED = 3'd3;
  localparam [2:0] DONE = 3'd4;

  // entry 5 of block 0 with two replicas
  localparam integer INDEX = 5;
  localparam integer REPLICAS = 2;
  localparam [63:0] WORD = {8'd0, 18'd0, 8'd64, 7'd0, 3'd4, 8'd0, 7'd10, 3'd1, 2'd2};

  real first_ns;
  real last_ns;
  real step_ns;
  real phase_ns;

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

  pamir_chip dut (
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

  // demodulator: one block, then silence
  integer rx_count = 0;
  integer rx_total = 0;
  integer rx_seed = 7;

  always @(posedge rx_clk) begin
    #(RX_DELAY_NS);
    if (rx_count < rx_total) begin
      rx_i_valid = 1'b1;
      rx_q_sob = rx_count % 512 == 0;
      rx_i_data = $random(rx_seed);
      rx_q_data = $random(rx_seed);
      rx_count = rx_count + 1;
    end else begin
      rx_i_valid = 1'b0;
      rx_q_sob = 1'b0;
    end
  end

  // decoder: headers and hard decisions
  integer headers = 0;
  integer bursts = 0;
  integer symbol = 0;
  reg in_burst = 1'b0;
  reg [5:0] burst_index;
  reg [1:0] burst_slot;
  reg [3:0] burst_epoch;
  reg [1023:0] hard_bits;

  always @(posedge tx_clk) begin
    if (tx_a_valid === 1'b1 && tx_b_sob === 1'b1) begin
      headers = headers + 1;
      burst_index = tx_a_data;
      burst_slot = tx_b_data[5:4];
      burst_epoch = tx_b_data[3:0];
      symbol = 0;
      in_burst = 1'b1;
    end else if (tx_a_valid === 1'b1 && in_burst) begin
      hard_bits[2 * symbol] = tx_a_data[5];
      hard_bits[2 * symbol + 1] = tx_b_data[5];
      symbol = symbol + 1;
      if (symbol == 512) begin
        in_burst = 1'b0;
        bursts = bursts + 1;
      end
    end else if (in_burst) begin
      in_burst = 1'b0;
      fail($sformatf("burst of entry %0d cut after %0d symbols", burst_index, symbol));
    end
  end

  // host: SPI mode 0 at 10 MHz, rising edge k at 50 + 100 k ns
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

  task automatic wait_until(input integer count, ref integer counter, input real limit_ns, input string what);
    real limit;
    limit = $realtime + limit_ns;
    while (counter < count && $realtime < limit)
      @(posedge core_clk);
    if (counter < count)
      fail($sformatf("%s did not come within %0.0f ns", what, limit_ns));
  endtask

  // DEC frame, nibble k captured on DCLK edge k + 1
  reg [15:0] frame_header;

  task automatic send_frame;
    integer k;
    integer m;
    for (k = 0; k < FRAME_NIBBLES; k = k + 1) begin
      #(DEC_DELAY_NS);
      m = k - 4;
      dec_valid = 1'b1;
      dec_data = k < 4 ? frame_header[4 * k +: 4] : hard_bits[4 * m +: 4];
      dec_last = k == FRAME_NIBBLES - 1;
      @(posedge dclk);
    end
    #(DEC_DELAY_NS);
    dec_valid = 1'b0;
    dec_last = 1'b0;
    dec_data = 4'd0;
  endtask

  // time since the last CORE_CLK edge, in steps of 40 ps along the DCLK edges
  // $realtime is copied first, because Verilator drops its fraction inside a product
  function automatic longint core_phase_ps;
    real now;
    now = $realtime;
    return (longint'(now * 1000.0) - FIRST_CORE_EDGE_PS) % CORE_PERIOD_PS;
  endfunction

  // one point of the sweep
  integer taken = 0;
  integer dropped = 0;

  task automatic run_point(input real offset);
    reg [31:0] entry;
    reg [31:0] status;
    reg [31:0] decoded_before;
    reg [31:0] decoded_after;
    reg [31:0] dropped_before;
    reg [31:0] dropped_after;
    reg [31:0] cancelled_before;
    reg [31:0] cancelled_after;
    reg [31:0] sends_before;
    reg [31:0] sends_after;
    reg [1:0] slot;
    reg is_taken;
    reg is_dropped;
    integer mark;
    string point;
    real limit;

    point = $sformatf("phase %0.2f ns, offset %0.1f ns", phase_ns, offset);

    // entry SENT, then the scheduler held
    write_register(TABLE_CMD, 32'd5);
    mark = headers;
    write_register(CTRL, CTRL_ENABLE);
    wait_until(mark + 1, headers, 40000.0, {point, ": the first burst"});
    write_register(CTRL, 32'd0);
    wait_until(mark + 1, bursts, 20000.0, {point, ": the end of the first burst"});
    if (burst_index != INDEX)
      fail($sformatf("%s: burst of entry %0d, expected %0d", point, burst_index, INDEX));
    slot = burst_slot;
    frame_header = {3'b000, 1'b1, burst_epoch, slot, burst_index};

    read_register(CNT_DECODED, decoded_before);
    read_register(CNT_DEC_DROPPED, dropped_before);
    read_register(CNT_CANCELLED, cancelled_before);
    read_register(CNT_SENDS, sends_before);

    // every frame starts on a DCLK edge at the same phase of CORE_CLK, so
    // the points differ in the offset alone
    do
      @(posedge dclk);
    while (core_phase_ps() != longint'(phase_ns * 1000.0));

    // frame, and the CTRL write with its 40th SCK edge offset from the dec_last edge
    fork
      begin
        @(posedge dclk);
        send_frame;
      end
      begin
        @(posedge dclk);
        #(FRAME_NIBBLES * DCLK_PERIOD_NS + offset - LAST_EDGE_NS);
        write_register(CTRL, CTRL_DEC_RESET);
      end
    join
    #2000.0;
    write_register(CTRL, 32'd0);
    #1000.0;

    read_register(ENTRY, entry);
    read_register(CNT_DECODED, decoded_after);
    read_register(CNT_DEC_DROPPED, dropped_after);
    read_register(STATUS, status);

    is_taken = entry[2:0] == DECODED && entry[5:4] == slot && decoded_after == decoded_before + 1
            && dropped_after == dropped_before && status[9 + slot] == 1'b1;
    is_dropped = entry[2:0] == PENDING && decoded_after == decoded_before && dropped_after == dropped_before + 1
              && status[9 + slot] == 1'b0;
    $display("%s: ENTRY state %0d slot %0d, CNT_DECODED +%0d, CNT_DEC_DROPPED +%0d, slot %0d %s, %s", point,
             entry[2:0], entry[5:4], decoded_after - decoded_before, dropped_after - dropped_before, slot,
             status[9 + slot] ? "held" : "free", is_taken ? "taken" : is_dropped ? "dropped" : "neither");
    if (is_taken)
      taken = taken + 1;
    if (is_dropped)
      dropped = dropped + 1;
    if (!is_taken && !is_dropped)
      fail($sformatf("%s: neither outcome, ENTRY state %0d, CNT_DECODED +%0d, CNT_DEC_DROPPED +%0d, slot %0d %s",
                     point, entry[2:0], decoded_after - decoded_before, dropped_after - dropped_before, slot,
                     status[9 + slot] ? "held" : "free"));

    // the entry afterwards
    mark = headers;
    write_register(CTRL, CTRL_ENABLE);
    if (is_taken) begin
      limit = $realtime + 40000.0;
      read_register(CNT_CANCELLED, cancelled_after);
      while (cancelled_after != cancelled_before + REPLICAS && $realtime < limit)
        read_register(CNT_CANCELLED, cancelled_after);
      if (cancelled_after != cancelled_before + REPLICAS)
        fail($sformatf("%s: taken, but CNT_CANCELLED moved by %0d, expected %0d", point,
                       cancelled_after - cancelled_before, REPLICAS));
      read_register(ENTRY, entry);
      if (entry[2:0] != DONE)
        fail($sformatf("%s: taken, ENTRY state %0d after its cancellation, expected DONE", point, entry[2:0]));
      #20000.0;
      read_register(STATUS, status);
      if (status[9 + slot])
        fail($sformatf("%s: taken, slot %0d still held after the cancellation", point, slot));
      read_register(CNT_SENDS, sends_after);
      if (headers != mark || sends_after != sends_before)
        fail($sformatf("%s: taken, but the burst was sent again (%0d headers, CNT_SENDS +%0d)", point,
                       headers - mark, sends_after - sends_before));
    end else if (is_dropped) begin
      wait_until(mark + 1, headers, 40000.0, {point, ": the second burst"});
      wait_until(mark + 1, bursts, 20000.0, {point, ": the end of the second burst"});
      if (burst_index != INDEX)
        fail($sformatf("%s: burst of entry %0d, expected %0d", point, burst_index, INDEX));
      #20000.0;
      read_register(CNT_SENDS, sends_after);
      read_register(CNT_CANCELLED, cancelled_after);
      read_register(ENTRY, entry);
      if (headers != mark + 1 || sends_after != sends_before + 1)
        fail($sformatf("%s: dropped, but the burst was sent %0d times again (CNT_SENDS +%0d), expected once", point,
                       headers - mark, sends_after - sends_before));
      if (cancelled_after != cancelled_before)
        fail($sformatf("%s: dropped, but CNT_CANCELLED moved by %0d", point, cancelled_after - cancelled_before));
      if (entry[2:0] != SENT)
        fail($sformatf("%s: dropped, ENTRY state %0d after the second burst, expected SENT", point, entry[2:0]));
    end else begin
      #40000.0;
    end

    // core reset between points
    write_register(CTRL, CTRL_CORE_RESET);
    write_register(CTRL, 32'd0);
    #1000.0;
  endtask

  initial begin : host
    integer n;
    integer k;
    integer points;
    integer phases;
    real phase_list [0:2];
    reg [31:0] value;
    real watchdog;

    phase_list = '{1.08, 4.32, 7.56};
    phases = 3;
    if ($value$plusargs("phase=%f", phase_ns)) begin
      phase_list[0] = phase_ns;
      phases = 1;
    end
    if (!$value$plusargs("first=%f", first_ns))
      first_ns = 0.0;
    if (!$value$plusargs("last=%f", last_ns))
      last_ns = 20.0;
    if (!$value$plusargs("step=%f", step_ns))
      step_ns = 0.5;
    points = $rtoi((last_ns - first_ns) / step_ns + 0.5) + 1;
    for (k = 0; k < phases; k = k + 1) begin
      if (longint'(phase_list[k] * 1000.0) % 40 != 0 || phase_list[k] < 0.0 || phase_list[k] >= CORE_PERIOD_NS) begin
        $display("DEC RESET FRAME FAIL, phase %0.3f ns is not a multiple of 0.04 ns below the CORE_CLK period",
                 phase_list[k]);
        $finish;
      end
    end
    watchdog = 100000.0 + phases * points * 250000.0;
    fork
      begin
        #(watchdog);
        $display("DEC RESET FRAME FAIL, watchdog at %0.0f ns", $realtime);
        $finish;
      end
    join_none

    #200.0;
    rst_n = 1'b1;
    #300.0;
    read_register(ID, value);
    if (value != 32'h50534943)
      fail($sformatf("ID reads 0x%08h", value));

    // block 0 filled once, with no swap after it
    rx_total = 4096;
    wait (rx_count == rx_total);
    #2000.0;
    read_register(STATUS, value);
    if (value[4:0] != 5'd1)
      fail($sformatf("STATUS reads 0x%08h after the first block, expected epoch 1 and block 0 processed", value));

    write_register(TABLE_ADDR, INDEX);
    write_register(TABLE_LO, WORD[31:0]);
    write_register(TABLE_HI, WORD[63:32]);

    for (k = 0; k < phases; k = k + 1) begin
      phase_ns = phase_list[k];
      for (n = 0; n < points; n = n + 1)
        run_point(first_ns + n * step_ns);
    end

    // both outcomes must occur, or the sweep missed the meeting of frame and reset
    if (taken == 0 || dropped == 0)
      fail($sformatf("the sweep gave %0d frames taken and %0d dropped, both outcomes are needed", taken, dropped));

    if (failures == 0)
      $display("DEC RESET FRAME PASS, %0d points, %0d taken and %0d dropped", phases * points, taken, dropped);
    else
      $display("DEC RESET FRAME FAIL, %0d failures in %0d points, %0d taken and %0d dropped", failures,
               phases * points, taken, dropped);
    $finish;
  end

endmodule
