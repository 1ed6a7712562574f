`timescale 1ns/1ps

module table_read_race_tb;

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real RX_PERIOD_NS = 17.36;
  localparam real DCLK_PERIOD_NS = 16.0;
  localparam real SCK_HALF_NS = 50.0;
  localparam real STEP_NS = 2.9;
  localparam integer POINTS = 160;
  localparam integer LEAST_MEETINGS = 4;
  localparam real WATCHDOG_NS = 6.0e6;

  localparam [6:0] ID = 7'h00;
  localparam [6:0] CTRL = 7'h01;
  localparam [6:0] TABLE_ADDR = 7'h08;
  localparam [6:0] TABLE_LO = 7'h09;
  localparam [6:0] TABLE_HI = 7'h0A;
  localparam [6:0] TABLE_CMD = 7'h0B;
  localparam [6:0] ENTRY = 7'h0C;
  localparam [6:0] CNT_SENDS = 7'h17;

  localparam [31:0] CTRL_ENABLE = 32'h100;

  reg core_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg dclk = 1'b0;
  reg rst_n = 1'b0;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;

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
    .rx_i_valid (1'b0),
    .rx_i_data  (6'd0),
    .rx_q_sob   (1'b0),
    .rx_q_data  (6'd0),
    .tx_a_valid (tx_a_valid),
    .tx_a_data  (tx_a_data),
    .tx_clk     (tx_clk),
    .tx_b_sob   (tx_b_sob),
    .tx_b_data  (tx_b_data),
    .dec_data   (4'd0),
    .dec_valid  (1'b0),
    .dclk       (dclk),
    .dec_last   (1'b0)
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

  initial begin
    #(WATCHDOG_NS);
    $display("TABLE READ RACE FAIL, watchdog at %0.0f ns", $realtime);
    $finish;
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

  task automatic expect_register(input [6:0] address, input [31:0] expected, input [31:0] mask, input string what);
    reg [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      failures = failures + 1;
      $display("FAIL %s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
               expected, mask);
    end
  endtask

  // a distinct word per entry
  reg [63:0] words [0:63];

  function automatic [63:0] word_of(input integer index);
    reg [55:0] fields;
    fields = {index[5:0], 2'b10, 8'(8'h3C ^ index[7:0]), 16'(16'hA5C3 + 16'(index * 4099)),
              22'(22'h2A5A5A ^ 22'(index * 40503)), 2'b00};
    fields[1:0] = 2'(1 + index % 3);
    return {8'd0, fields};
  endfunction

  task automatic load_entry(input integer index, input [2:0] command);
    words[index] = word_of(index);
    write_register(TABLE_ADDR, index);
    write_register(TABLE_LO, words[index][31:0]);
    write_register(TABLE_HI, words[index][63:32]);
    write_register(TABLE_CMD, {29'd0, command});
  endtask

  // host reads met by a scheduler read
  integer host_reads = 0;
  integer meetings = 0;
  reg read_before = 1'b0;

  always @(negedge core_clk) begin
    if (read_before && dut.u_core.u_table.sched_rd === 1'b1)
      meetings = meetings + 1;
    read_before = dut.u_core.u_table.host_read === 1'b1;
    if (read_before)
      host_reads = host_reads + 1;
  end

  // processing-block entries on slots that never get RX data stay PENDING
  // and ineligible, so the scheduler reads their words over and over
  integer scheduled [0:3] = '{35, 40, 47, 58};
  integer targets [0:1] = '{13, 61};

  initial begin : host
    integer n;
    integer k;
    integer target;
    integer owner;
    real delay;
    reg [31:0] low;
    reg [31:0] high;

    #200.0;
    rst_n = 1'b1;
    #300.0;
    expect_register(ID, 32'h50534943, 32'hFFFFFFFF, "chip identifier");

    for (k = 0; k < 4; k = k + 1) begin
      load_entry(scheduled[k], 3'd5);
      expect_register(ENTRY, 32'd1, 32'h7, $sformatf("entry %0d set valid", scheduled[k]));
    end
    for (k = 0; k < 2; k = k + 1)
      load_entry(targets[k], 3'd1);
    write_register(CTRL, CTRL_ENABLE);
    #2000.0;

    // read phase sweep
    for (n = 0; n < POINTS; n = n + 1) begin
      target = targets[n % 2];
      delay = n * STEP_NS;
      write_register(TABLE_ADDR, target);
      #(delay);
      write_register(TABLE_CMD, 32'd2);
      read_register(TABLE_LO, low);
      read_register(TABLE_HI, high);
      if ({high, low} !== words[target]) begin
        owner = -1;
        for (k = 0; k < 64; k = k + 1)
          if (words[k] === {high, low})
            owner = k;
        failures = failures + 1;
        if (owner >= 0)
          $display("FAIL read %0d, TABLE_ADDR %0d, %0.1f ns later: TABLE_LO and TABLE_HI read 0x%016h, entry %0d's word",
                   n, target, delay, {high, low}, owner);
        else
          $display("FAIL read %0d, TABLE_ADDR %0d, %0.1f ns later: TABLE_LO and TABLE_HI read 0x%016h, no entry's word",
                   n, target, delay, {high, low});
      end
    end

    // entries still PENDING, none sent
    for (k = 0; k < 4; k = k + 1) begin
      write_register(TABLE_ADDR, scheduled[k]);
      expect_register(ENTRY, 32'd1, 32'h7, $sformatf("entry %0d after the sweep", scheduled[k]));
    end
    expect_register(CNT_SENDS, 32'd0, 32'hFFFF, "sends");

    if (meetings < LEAST_MEETINGS) begin
      failures = failures + 1;
      $display("FAIL only %0d of %0d host reads had a scheduler read in the next cycle, %0d needed", meetings,
               host_reads, LEAST_MEETINGS);
    end

    if (failures == 0)
      $display("TABLE READ RACE PASS, %0d reads, %0d with a scheduler read in the next cycle", POINTS, meetings);
    else
      $display("TABLE READ RACE FAIL, %0d failures in %0d reads, %0d with a scheduler read in the next cycle",
               failures, POINTS, meetings);
    $finish;
  end

endmodule
