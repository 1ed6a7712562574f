module read_reset_equiv (
  input        core_clk,
  input        rx_clk,
  input        dclk,
  input        spi_sck,
  input        rst_n,
  input        test_mode,
  input        scan_en,
  input        soft_rx_reset,
  input        soft_dec_reset,
  input        soft_core_reset,
  input        llr_valid,
  input [12:0] llr_data
);

  wire clk_core;
  wire clk_txdiv;
  wire rst_dp_n;
  wire rst_txdiv_n;

  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk),
    .dclk             (dclk),
    .spi_sck          (spi_sck),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .soft_rx_reset    (soft_rx_reset),
    .soft_dec_reset   (soft_dec_reset),
    .soft_core_reset  (soft_core_reset),
    .dp_reset_request (),
    .clk_core         (clk_core),
    .clk_txdiv        (clk_txdiv),
    .clk_rx           (),
    .clk_dec          (),
    .clk_sck          (),
    .rst_core_n       (),
    .rst_rx_core_n    (),
    .rst_rx_n         (),
    .rst_dec_core_n   (),
    .rst_dec_n        (),
    .rst_dp_n         (rst_dp_n),
    .rst_txdiv_n      (rst_txdiv_n),
    .rst_sck_n        ()
  );

  wire       gold_ready;
  wire       gold_a_valid;
  wire [5:0] gold_a_data;
  wire       gold_tx_clk;
  wire       gold_b_sob;
  wire [5:0] gold_b_data;
  wire       mutant_ready;
  wire       mutant_a_valid;
  wire [5:0] mutant_a_data;
  wire       mutant_tx_clk;
  wire       mutant_b_sob;
  wire [5:0] mutant_b_data;

  tx_output gold (
    .clk_core    (clk_core),
    .rst_dp_n    (rst_dp_n),
    .clk_txdiv   (clk_txdiv),
    .rst_txdiv_n (rst_txdiv_n),
    .scan_en     (scan_en),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_ready   (gold_ready),
    .tx_a_valid  (gold_a_valid),
    .tx_a_data   (gold_a_data),
    .tx_clk      (gold_tx_clk),
    .tx_b_sob    (gold_b_sob),
    .tx_b_data   (gold_b_data)
  );

  tx_output_mutant mutant (
    .clk_core    (clk_core),
    .rst_dp_n    (rst_dp_n),
    .clk_txdiv   (clk_txdiv),
    .rst_txdiv_n (rst_txdiv_n),
    .scan_en     (scan_en),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_ready   (mutant_ready),
    .tx_a_valid  (mutant_a_valid),
    .tx_a_data   (mutant_a_data),
    .tx_clk      (mutant_tx_clk),
    .tx_b_sob    (mutant_b_sob),
    .tx_b_data   (mutant_b_data)
  );

  // functional mode
  always @(*) assume (!test_mode);
`ifndef SCAN_FREE
  always @(*) assume (!scan_en);
`endif

  // outputs
  always @(*) begin
    assert (gold_ready == mutant_ready);
    assert (gold_a_valid == mutant_a_valid);
    assert (gold_a_data == mutant_a_data);
    assert (gold_tx_clk == mutant_tx_clk);
    assert (gold_b_sob == mutant_b_sob);
    assert (gold_b_data == mutant_b_data);
  end

`ifndef SCAN_FREE
  // The invariants below are proved with the outputs. They make the proof
  // inductive: the write sides match, and the read sides match once the
  // joint read reset is released, before which the mutant's read side is idle.
  wire read_open = gold.u_read_reset_sync.sync_q2;

  // Every TXCLK_DIV edge is a CORE_CLK edge, so no TXCLK_DIV release
  // synchronizer can run ahead of its CORE_CLK partner.
  always @(*) begin
    assert (!u_clock_reset.u_dp_reset_sync.sync_q2 || u_clock_reset.u_dp_reset_sync.sync_q1);
    assert (!u_clock_reset.u_txdiv_reset_sync.sync_q2 || u_clock_reset.u_txdiv_reset_sync.sync_q1);
    assert (!u_clock_reset.u_txdiv_reset_sync.sync_q1 || u_clock_reset.u_dp_reset_sync.sync_q1);
    assert (!u_clock_reset.u_txdiv_reset_sync.sync_q2 || u_clock_reset.u_dp_reset_sync.sync_q2);
    assert (!gold.u_write_reset_sync.sync_q2 || gold.u_write_reset_sync.sync_q1);
    assert (!read_open || gold.u_read_reset_sync.sync_q1);
    assert (!gold.u_read_reset_sync.sync_q1 || gold.u_write_reset_sync.sync_q1);
    assert (!read_open || gold.u_write_reset_sync.sync_q2);
  end

  always @(*) begin
    assert (gold.u_write_reset_sync.sync_q1 == mutant.u_write_reset_sync.sync_q1);
    assert (gold.u_write_reset_sync.sync_q2 == mutant.u_write_reset_sync.sync_q2);
    assert (gold.u_read_reset_sync.sync_q1 == mutant.u_read_reset_sync.sync_q1);
    assert (read_open == mutant.u_read_reset_sync.sync_q2);
    assert (gold.u_write_open_sync.sync_q1 == mutant.u_write_open_sync.sync_q1);
    assert (gold.u_write_open_sync.sync_q2 == mutant.u_write_open_sync.sync_q2);
    assert (gold.u_read_gray_sync.sync_q1 == mutant.u_read_gray_sync.sync_q1);
    assert (gold.u_read_gray_sync.sync_q2 == mutant.u_read_gray_sync.sync_q2);
    assert (gold.write_bin == mutant.write_bin);
    assert (gold.write_gray == mutant.write_gray);
    assert (gold.u_storage_gate.u_cell.enable == mutant.u_storage_gate.u_cell.enable);
  end

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : storage_match
      always @(*) assert (gold.storage[entry] == mutant.storage[entry]);
    end
  endgenerate

  always @(*) begin
    if (read_open) begin
      assert (gold.read_bin == mutant.read_bin);
      assert (gold.read_gray == mutant.read_gray);
      assert (gold.sending == mutant.sending);
      assert (gold.remaining == mutant.remaining);
      assert (gold.u_write_gray_sync.sync_q1 == mutant.u_write_gray_sync.sync_q1);
      assert (gold.u_write_gray_sync.sync_q2 == mutant.u_write_gray_sync.sync_q2);
      assert (gold.u_read_gate.u_cell.enable == mutant.u_read_gate.u_cell.enable);
      assert (gold.launch_a_valid == mutant.launch_a_valid);
      assert (gold.launch_a_data == mutant.launch_a_data);
      assert (gold.launch_b_sob == mutant.launch_b_sob);
      assert (gold.launch_b_data == mutant.launch_b_data);
    end else begin
      assert (gold.u_write_open_sync.sync_q1 == 1'b0);
      assert (gold.u_write_open_sync.sync_q2 == 1'b0);
      assert (gold.write_bin == 5'd0);
      assert (gold.write_gray == 5'd0);
      assert (mutant.read_bin == 5'd0);
      assert (mutant.read_gray == 5'd0);
      assert (mutant.sending == 1'b0);
      assert (mutant.remaining == 10'd0);
      assert (mutant.u_write_gray_sync.sync_q1 == 5'd0);
      assert (mutant.u_write_gray_sync.sync_q2 == 5'd0);
      assert (mutant.launch_a_valid == 1'b0);
      assert (mutant.launch_a_data == 6'd0);
      assert (mutant.launch_b_sob == 1'b0);
      assert (mutant.launch_b_data == 6'd0);
    end
  end
`endif

endmodule
