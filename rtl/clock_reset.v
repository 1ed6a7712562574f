module clock_reset (
  input  core_clk,
  input  rx_clk,
  input  dclk,
  input  spi_sck,
  input  rst_n,
  input  test_mode,
  input  soft_rx_reset,
  input  soft_dec_reset,
  input  soft_core_reset,
  output rx_reset_request,
  output dec_reset_request,
  output dp_reset_request,
  output clk_core,
  output clk_txdiv,
  output clk_rx,
  output clk_dec,
  output clk_sck,
  output rst_core_n,
  output rst_rx_core_n,
  output rst_rx_n,
  output rst_dec_core_n,
  output rst_dec_n,
  output rst_dp_n,
  output rst_txdiv_n,
  output rst_sck_n
);

  wire core_reset_q;
  wire rx_core_reset_q;
  wire rx_reset_q;
  wire dec_core_reset_q;
  wire dec_reset_q;
  wire dp_reset_q;
  wire txdiv_reset_q;

  assign clk_core = core_clk;

  // chip reset
  sync_2ff u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_q)
  );

  assign rst_core_n = test_mode ? rst_n : core_reset_q;

  // TXCLK_DIV divider
  // The generated clock is defined on txdiv_q. The clock buffer after it is
  // left to clock tree synthesis.
  reg txdiv_q;

  always @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n)
      txdiv_q <= 1'b0;
    else
      txdiv_q <= ~txdiv_q;
  end

  // test clock muxes
  clock_mux u_txdiv_mux (
    .clk0    (txdiv_q),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (clk_txdiv)
  );

  clock_mux u_rx_mux (
    .clk0    (rx_clk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (clk_rx)
  );

  clock_mux u_dec_mux (
    .clk0    (dclk),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (clk_dec)
  );

  clock_mux u_sck_mux (
    .clk0    (spi_sck),
    .clk1    (core_clk),
    .sel     (test_mode),
    .clk_out (clk_sck)
  );

  // reset sources
  // Each source is rst_n gated by flop outputs of the register file, so it
  // can only fall while rst_n is high and never glitches. In test mode the
  // soft resets are ignored, because their flops carry scan data in shift.
  // A soft reset clears the synchronizers of its own clock domain at once.
  // Registers that it does not clear take the request itself, which is
  // timed, wherever they meet data that it clears.
  wire soft_enable = ~test_mode;
  assign rx_reset_request = soft_rx_reset & soft_enable;
  assign dec_reset_request = soft_dec_reset & soft_enable;
  assign dp_reset_request = soft_core_reset & soft_enable;
  wire rx_source_n = rst_n & ~rx_reset_request;
  wire dec_core_source_n = rst_n & ~dec_reset_request;
  wire dp_source_n = rst_n & ~dp_reset_request;

  // The DEC side keeps decoded bits in the return buffer through a DEC or
  // core reset, so its reset asserts on a DCLK edge: the request is
  // registered and passed through the synchronizer as data.
  reg dec_side_request;

  always @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n)
      dec_side_request <= 1'b0;
    else
      dec_side_request <= dec_reset_request | dp_reset_request;
  end

  // RX path
  sync_2ff u_rx_core_reset_sync (
    .clk   (core_clk),
    .rst_n (rx_source_n),
    .d     (1'b1),
    .q     (rx_core_reset_q)
  );

  sync_2ff u_rx_reset_sync (
    .clk   (clk_rx),
    .rst_n (rx_source_n),
    .d     (1'b1),
    .q     (rx_reset_q)
  );

  assign rst_rx_core_n = test_mode ? rst_n : rx_core_reset_q;
  assign rst_rx_n = test_mode ? rst_n : rx_reset_q;

  // DEC path
  sync_2ff u_dec_core_reset_sync (
    .clk   (core_clk),
    .rst_n (dec_core_source_n),
    .d     (1'b1),
    .q     (dec_core_reset_q)
  );

  sync_2ff u_dec_reset_sync (
    .clk   (clk_dec),
    .rst_n (rst_n),
    .d     (~dec_side_request),
    .q     (dec_reset_q)
  );

  assign rst_dec_core_n = test_mode ? rst_n : dec_core_reset_q;
  assign rst_dec_n = test_mode ? rst_n : dec_reset_q;

  // core datapath and TX
  sync_2ff u_dp_reset_sync (
    .clk   (core_clk),
    .rst_n (dp_source_n),
    .d     (1'b1),
    .q     (dp_reset_q)
  );

  sync_2ff u_txdiv_reset_sync (
    .clk   (clk_txdiv),
    .rst_n (dp_source_n),
    .d     (1'b1),
    .q     (txdiv_reset_q)
  );

  assign rst_dp_n = test_mode ? rst_n : dp_reset_q;
  assign rst_txdiv_n = test_mode ? rst_n : txdiv_reset_q;

  // SCK side
  // SCK stops between transfers, so it gets no release synchronizer. The SPI
  // target leaves reset together with the core side of its handshake.
  assign rst_sck_n = test_mode | core_reset_q;

endmodule
