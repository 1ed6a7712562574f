module pamir_chip (
  input        core_clk,
  input        rst_n,
  input        spi_sck,
  input        spi_cs_n,
  input        spi_mosi,
  output       spi_miso,
  output       irq,
  input        test_mode,
  input        scan_en,
  input        rx_clk,
  input        rx_i_valid,
  input  [5:0] rx_i_data,
  input        rx_q_sob,
  input  [5:0] rx_q_data,
  output       tx_a_valid,
  output [5:0] tx_a_data,
  output       tx_clk,
  output       tx_b_sob,
  output [5:0] tx_b_data,
  input  [3:0] dec_data,
  input        dec_valid,
  input        dclk,
  input        dec_last
);

  // core side of the pads
  wire       core_clk_c;
  wire       rst_n_c;
  wire       spi_sck_c;
  wire       spi_cs_n_c;
  wire       spi_mosi_c;
  wire       spi_miso_c;
  wire       irq_c;
  wire       test_mode_c;
  wire       scan_en_c;
  wire       rx_clk_c;
  wire       rx_i_valid_c;
  wire [5:0] rx_i_data_c;
  wire       rx_q_sob_c;
  wire [5:0] rx_q_data_c;
  wire       tx_a_valid_c;
  wire [5:0] tx_a_data_c;
  wire       tx_clk_c;
  wire       tx_b_sob_c;
  wire [5:0] tx_b_data_c;
  wire [3:0] dec_data_c;
  wire       dec_valid_c;
  wire       dclk_c;
  wire       dec_last_c;

  // Pad supply pins are left open here and joined to the pad ring nets by
  // the floorplan. Supply and corner pads drive nothing, so they carry keep.

  // north, west to east
  (* keep *)
  sg13g2_Corner u_corner_nw ();

  (* keep *)
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_c)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_c)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_c)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();

  (* keep *)
  sg13g2_Corner u_corner_ne ();

  // west, north to south
  (* keep *)
  sg13g2_IOPadIn u_pad_rx_clk (
    .pad (rx_clk),
    .p2c (rx_clk_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_i_valid (
    .pad (rx_i_valid),
    .p2c (rx_i_valid_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_i_data_5 (
    .pad (rx_i_data[5]),
    .p2c (rx_i_data_c[5])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_i_data_4 (
    .pad (rx_i_data[4]),
    .p2c (rx_i_data_c[4])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_i_data_3 (
    .pad (rx_i_data[3]),
    .p2c (rx_i_data_c[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_i_data_2 (
    .pad (rx_i_data[2]),
    .p2c (rx_i_data_c[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_i_data_1 (
    .pad (rx_i_data[1]),
    .p2c (rx_i_data_c[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_i_data_0 (
    .pad (rx_i_data[0]),
    .p2c (rx_i_data_c[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_q_sob (
    .pad (rx_q_sob),
    .p2c (rx_q_sob_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_q_data_5 (
    .pad (rx_q_data[5]),
    .p2c (rx_q_data_c[5])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_q_data_4 (
    .pad (rx_q_data[4]),
    .p2c (rx_q_data_c[4])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_q_data_3 (
    .pad (rx_q_data[3]),
    .p2c (rx_q_data_c[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_q_data_2 (
    .pad (rx_q_data[2]),
    .p2c (rx_q_data_c[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_q_data_1 (
    .pad (rx_q_data[1]),
    .p2c (rx_q_data_c[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rx_q_data_0 (
    .pad (rx_q_data[0]),
    .p2c (rx_q_data_c[0])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west ();

  (* keep *)
  sg13g2_Corner u_corner_sw ();

  // east, north to south
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_a_valid (
    .pad (tx_a_valid),
    .c2p (tx_a_valid_c)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_a_data_5 (
    .pad (tx_a_data[5]),
    .c2p (tx_a_data_c[5])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_a_data_4 (
    .pad (tx_a_data[4]),
    .c2p (tx_a_data_c[4])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_a_data_3 (
    .pad (tx_a_data[3]),
    .c2p (tx_a_data_c[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_a_data_2 (
    .pad (tx_a_data[2]),
    .c2p (tx_a_data_c[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_a_data_1 (
    .pad (tx_a_data[1]),
    .c2p (tx_a_data_c[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_a_data_0 (
    .pad (tx_a_data[0]),
    .c2p (tx_a_data_c[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_clk (
    .pad (tx_clk),
    .c2p (tx_clk_c)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_b_sob (
    .pad (tx_b_sob),
    .c2p (tx_b_sob_c)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_b_data_5 (
    .pad (tx_b_data[5]),
    .c2p (tx_b_data_c[5])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_b_data_4 (
    .pad (tx_b_data[4]),
    .c2p (tx_b_data_c[4])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_b_data_3 (
    .pad (tx_b_data[3]),
    .c2p (tx_b_data_c[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_b_data_2 (
    .pad (tx_b_data[2]),
    .c2p (tx_b_data_c[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_b_data_1 (
    .pad (tx_b_data[1]),
    .c2p (tx_b_data_c[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_tx_b_data_0 (
    .pad (tx_b_data[0]),
    .c2p (tx_b_data_c[0])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east ();

  (* keep *)
  sg13g2_Corner u_corner_se ();

  // south, west to east
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();

  (* keep *)
  sg13g2_IOPadIn u_pad_dec_data_1 (
    .pad (dec_data[1]),
    .p2c (dec_data_c[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_dec_data_0 (
    .pad (dec_data[0]),
    .p2c (dec_data_c[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_dec_valid (
    .pad (dec_valid),
    .p2c (dec_valid_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_dclk (
    .pad (dclk),
    .p2c (dclk_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_dec_last (
    .pad (dec_last),
    .p2c (dec_last_c)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_dec_data_3 (
    .pad (dec_data[3]),
    .p2c (dec_data_c[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_dec_data_2 (
    .pad (dec_data[2]),
    .p2c (dec_data_c[2])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();

  pamir_core u_core (
    .core_clk   (core_clk_c),
    .rst_n      (rst_n_c),
    .spi_sck    (spi_sck_c),
    .spi_cs_n   (spi_cs_n_c),
    .spi_mosi   (spi_mosi_c),
    .spi_miso   (spi_miso_c),
    .irq        (irq_c),
    .test_mode  (test_mode_c),
    .scan_en    (scan_en_c),
    .rx_clk     (rx_clk_c),
    .rx_i_valid (rx_i_valid_c),
    .rx_i_data  (rx_i_data_c),
    .rx_q_sob   (rx_q_sob_c),
    .rx_q_data  (rx_q_data_c),
    .tx_a_valid (tx_a_valid_c),
    .tx_a_data  (tx_a_data_c),
    .tx_clk     (tx_clk_c),
    .tx_b_sob   (tx_b_sob_c),
    .tx_b_data  (tx_b_data_c),
    .dec_data   (dec_data_c),
    .dec_valid  (dec_valid_c),
    .dclk       (dclk_c),
    .dec_last   (dec_last_c)
  );

endmodule
