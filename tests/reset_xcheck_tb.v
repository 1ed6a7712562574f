`timescale 1ns/1ps

module reset_xcheck_tb;

  reg        core_clk = 1'b0;
  reg        rx_clk = 1'b0;
  reg        dclk = 1'b0;
  reg        spi_sck = 1'b0;
  reg        rst_n = 1'bx;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg        rx_i_valid = 1'b0;
  reg  [5:0] rx_i_data = 6'd0;
  reg        rx_q_sob = 1'b0;
  reg  [5:0] rx_q_data = 6'd0;
  reg  [3:0] dec_data = 4'd0;
  reg        dec_valid = 1'b0;
  reg        dec_last = 1'b0;
  wire       spi_miso;
  wire       irq;
  wire       tx_a_valid;
  wire [5:0] tx_a_data;
  wire       tx_clk;
  wire       tx_b_sob;
  wire [5:0] tx_b_data;

  pamir_chip u_chip (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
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

  // clocks at their nominal rates, unrelated phases
  initial forever #4.34 core_clk = ~core_clk;
  initial #1.7 forever #8.68 rx_clk = ~rx_clk;
  initial #3.1 forever #8.0 dclk = ~dclk;
  initial #11.0 forever #50.0 spi_sck = ~spi_sck;

  // control outputs
  wire [4:0] control = {tx_a_valid, tx_b_sob, irq, spi_miso, tx_clk};
  integer    unknown_count = 0;
  integer    checking = 0;

  always @(posedge core_clk) begin
    if (checking && ^control === 1'bx) begin
      if (unknown_count < 10)
        $display("unknown control output at %0.2f ns: tx_a_valid %b tx_b_sob %b irq %b spi_miso %b tx_clk %b",
                 $realtime, tx_a_valid, tx_b_sob, irq, spi_miso, tx_clk);
      unknown_count = unknown_count + 1;
    end
  end

  // The skip_reset option keeps rst_n high from the start, which must fail.
  initial begin
    #0.5;
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      #200.0;
    end else begin
      rst_n = 1'b0;
      #200.0;
      rst_n = 1'b1;
    end
    checking = 1;
    #3000.0;

    if (unknown_count == 0)
      $display("RESET XCHECK PASS: control outputs known for 3 us after reset");
    else
      $display("RESET XCHECK FAIL: %0d core clock edges with an unknown control output", unknown_count);
    $finish;
  end

endmodule
