set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set synth_odb $build_dir/orfs/results/ihp-sg13g2/pamir/base/1_synth.odb
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# floorplan
# Core area grows after synthesis by scan flops, the scan-enable tree, tie
# cells, the clock tree and hold and timing repair, so the synthesized cell
# area is scaled before the core is sized. The first full run grew it by
# 47% up to the clock tree's hold passes.
set core_utilization 53.0
set cell_growth 1.48
set pad_row_offset 140.0
set pad_depth 180.0
set ring_space 35.0
set supply_pad_gap 10.0

# pad order, each side from its first corner
set pads_north {
  u_pad_core_clk u_pad_rst_n u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_irq u_pad_test_mode u_pad_scan_en u_pad_iovdd_north u_pad_iovss_north
  u_pad_vdd_north u_pad_vss_north
}
set pads_west {
  u_pad_rx_clk u_pad_rx_i_valid u_pad_rx_i_data_5 u_pad_rx_i_data_4 u_pad_rx_i_data_3
  u_pad_rx_i_data_2 u_pad_rx_i_data_1 u_pad_rx_i_data_0 u_pad_rx_q_sob u_pad_rx_q_data_5
  u_pad_rx_q_data_4 u_pad_rx_q_data_3 u_pad_rx_q_data_2 u_pad_rx_q_data_1 u_pad_rx_q_data_0
  u_pad_vdd_west u_pad_vss_west u_pad_iovdd_west u_pad_iovss_west
}
set pads_east {
  u_pad_vdd_east u_pad_iovdd_east u_pad_tx_a_valid u_pad_tx_a_data_5 u_pad_tx_a_data_4
  u_pad_tx_a_data_3 u_pad_tx_a_data_2 u_pad_tx_a_data_1 u_pad_tx_a_data_0 u_pad_tx_clk
  u_pad_tx_b_sob u_pad_tx_b_data_5 u_pad_tx_b_data_4 u_pad_tx_b_data_3 u_pad_tx_b_data_2
  u_pad_tx_b_data_1 u_pad_tx_b_data_0 u_pad_iovss_east u_pad_vss_east
}
set pads_south {
  u_pad_vdd_south u_pad_iovdd_south u_pad_dec_data_1 u_pad_dec_data_0 u_pad_dec_valid
  u_pad_dclk u_pad_dec_last u_pad_dec_data_3 u_pad_dec_data_2 u_pad_iovss_south
  u_pad_vss_south
}

# macros
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set table_master RM_IHPSG13_1P_64x64_c2_bm_bist
set return_master RM_IHPSG13_2P_256x16_c2_bm_bist
set spine_width 300.0
set bank_channel 100.0
set pair_gap 40.0
set halo_pin 15.0
set halo_other 40.0
set edge_macro_inset 60.0
set shadow_depth 30.0
set edge_band 150.0

# routing
set signal_layers {Metal1 TopMetal1}
set supply_layers {TopMetal1 TopMetal2}

# placement
# Setup reads worse once the clock tree and the global routes exist, so
# placement repairs to 0.3 ns of slack.
set place_density 0.60
set setup_margin 0.3
set interface_inset 12.0
