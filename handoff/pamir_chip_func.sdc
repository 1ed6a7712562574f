###############################################################################
# Created by write_sdc
###############################################################################
current_design pamir_chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name CORE_CLK -period 8.6800 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2500 CORE_CLK
set_clock_uncertainty -hold 0.0500 CORE_CLK
set_propagated_clock [get_clocks {CORE_CLK}]
create_generated_clock -name TXCLK_DIV -source [get_ports {core_clk}] -divide_by 2 [get_pins {u_core/u_clock_reset/u_txdiv_mux/u_cell/X}]
set_clock_uncertainty -setup 0.5000 TXCLK_DIV
set_clock_uncertainty -hold 0.0500 TXCLK_DIV
set_propagated_clock [get_clocks {TXCLK_DIV}]
create_generated_clock -name TXCLK -source [get_pins {u_core/u_clock_reset/u_txdiv_mux/u_cell/X}] -master_clock [get_clocks {TXCLK_DIV}] -divide_by 1 -invert [get_ports {tx_clk}]
set_clock_uncertainty -setup 0.5000 TXCLK
set_clock_uncertainty -hold 0.0500 TXCLK
set_propagated_clock [get_clocks {TXCLK}]
create_clock -name RXCLK -period 17.3600 [get_ports {rx_clk}]
set_clock_uncertainty -setup 0.5000 RXCLK
set_clock_uncertainty -hold 0.0500 RXCLK
set_propagated_clock [get_clocks {RXCLK}]
create_clock -name DCLK -period 16.0000 [get_ports {dclk}]
set_clock_uncertainty -setup 0.5000 DCLK
set_clock_uncertainty -hold 0.0500 DCLK
set_propagated_clock [get_clocks {DCLK}]
create_clock -name SCK -period 100.0000 [get_ports {spi_sck}]
set_clock_uncertainty -setup 2.0000 SCK
set_clock_uncertainty -hold 0.0500 SCK
set_propagated_clock [get_clocks {SCK}]
set_input_delay 1.5000 -clock [get_clocks {DCLK}] -min -add_delay [get_ports {dec_data[0]}]
set_input_delay 8.0000 -clock [get_clocks {DCLK}] -max -add_delay [get_ports {dec_data[0]}]
set_input_delay 1.5000 -clock [get_clocks {DCLK}] -min -add_delay [get_ports {dec_data[1]}]
set_input_delay 8.0000 -clock [get_clocks {DCLK}] -max -add_delay [get_ports {dec_data[1]}]
set_input_delay 1.5000 -clock [get_clocks {DCLK}] -min -add_delay [get_ports {dec_data[2]}]
set_input_delay 8.0000 -clock [get_clocks {DCLK}] -max -add_delay [get_ports {dec_data[2]}]
set_input_delay 1.5000 -clock [get_clocks {DCLK}] -min -add_delay [get_ports {dec_data[3]}]
set_input_delay 8.0000 -clock [get_clocks {DCLK}] -max -add_delay [get_ports {dec_data[3]}]
set_input_delay 1.5000 -clock [get_clocks {DCLK}] -min -add_delay [get_ports {dec_last}]
set_input_delay 8.0000 -clock [get_clocks {DCLK}] -max -add_delay [get_ports {dec_last}]
set_input_delay 1.5000 -clock [get_clocks {DCLK}] -min -add_delay [get_ports {dec_valid}]
set_input_delay 8.0000 -clock [get_clocks {DCLK}] -max -add_delay [get_ports {dec_valid}]
set_input_delay 0.0000 -clock [get_clocks {CORE_CLK}] -add_delay [get_ports {rst_n}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_i_data[0]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_i_data[0]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_i_data[1]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_i_data[1]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_i_data[2]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_i_data[2]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_i_data[3]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_i_data[3]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_i_data[4]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_i_data[4]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_i_data[5]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_i_data[5]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_i_valid}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_i_valid}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_q_data[0]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_q_data[0]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_q_data[1]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_q_data[1]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_q_data[2]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_q_data[2]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_q_data[3]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_q_data[3]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_q_data[4]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_q_data[4]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_q_data[5]}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_q_data[5]}]
set_input_delay 2.0000 -clock [get_clocks {RXCLK}] -min -add_delay [get_ports {rx_q_sob}]
set_input_delay 9.0000 -clock [get_clocks {RXCLK}] -max -add_delay [get_ports {rx_q_sob}]
set_input_delay 0.0000 -clock [get_clocks {SCK}] -clock_fall -min -add_delay [get_ports {spi_cs_n}]
set_input_delay 20.0000 -clock [get_clocks {SCK}] -clock_fall -max -add_delay [get_ports {spi_cs_n}]
set_input_delay 0.0000 -clock [get_clocks {SCK}] -clock_fall -min -add_delay [get_ports {spi_mosi}]
set_input_delay 20.0000 -clock [get_clocks {SCK}] -clock_fall -max -add_delay [get_ports {spi_mosi}]
set_output_delay 0.0000 -clock [get_clocks {CORE_CLK}] -min -add_delay -reference_pin [get_pins {u_core/u_tx_output/storage[9][9]$_DFFE_PP_/CLK}] [get_ports {irq}]
set_output_delay 1.7360 -clock [get_clocks {CORE_CLK}] -max -add_delay -reference_pin [get_pins {u_core/u_tx_output/storage[9][9]$_DFFE_PP_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {SCK}] -min -add_delay [get_ports {spi_miso}]
set_output_delay 20.0000 -clock [get_clocks {SCK}] -max -add_delay [get_ports {spi_miso}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_a_data[0]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_a_data[0]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_a_data[1]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_a_data[1]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_a_data[2]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_a_data[2]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_a_data[3]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_a_data[3]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_a_data[4]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_a_data[4]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_a_data[5]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_a_data[5]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_a_valid}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_a_valid}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_b_data[0]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_b_data[0]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_b_data[1]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_b_data[1]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_b_data[2]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_b_data[2]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_b_data[3]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_b_data[3]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_b_data[4]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_b_data[4]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_b_data[5]}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_b_data[5]}]
set_output_delay -2.0000 -clock [get_clocks {TXCLK}] -min -add_delay [get_ports {tx_b_sob}]
set_output_delay 7.0000 -clock [get_clocks {TXCLK}] -max -add_delay [get_ports {tx_b_sob}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {CORE_CLK}]\
    -to [get_clocks {RXCLK}] 8.6800
set_max_delay -ignore_clock_latency\
    -from [get_clocks {CORE_CLK}]\
    -to [get_clocks {DCLK}] 8.6800
set_max_delay -ignore_clock_latency\
    -from [get_clocks {CORE_CLK}]\
    -to [get_clocks {SCK}] 8.6800
set_max_delay -ignore_clock_latency\
    -from [get_clocks {RXCLK}]\
    -to [get_clocks {CORE_CLK}] 8.6800
set_max_delay -ignore_clock_latency\
    -from [get_clocks {DCLK}]\
    -to [get_clocks {CORE_CLK}] 8.6800
set_max_delay -ignore_clock_latency\
    -from [get_clocks {SCK}]\
    -to [get_clocks {CORE_CLK}] 8.6800
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 8.6800
set_max_delay -ignore_clock_latency\
    -from [get_ports {spi_cs_n}]\
    -to [get_clocks {CORE_CLK}] 28.6800
set_false_path -hold\
    -from [get_clocks {CORE_CLK}]\
    -to [list [get_clocks {DCLK}]\
           [get_clocks {RXCLK}]\
           [get_clocks {SCK}]]
set_false_path -hold\
    -from [list [get_clocks {DCLK}]\
           [get_clocks {RXCLK}]\
           [get_clocks {SCK}]]\
    -to [get_clocks {CORE_CLK}]
set_false_path -hold\
    -from [get_ports {rst_n}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 8.0000 [get_ports {irq}]
set_load -pin_load 8.0000 [get_ports {spi_miso}]
set_load -pin_load 8.0000 [get_ports {tx_a_valid}]
set_load -pin_load 8.0000 [get_ports {tx_b_sob}]
set_load -pin_load 8.0000 [get_ports {tx_clk}]
set_load -pin_load 8.0000 [get_ports {tx_a_data[5]}]
set_load -pin_load 8.0000 [get_ports {tx_a_data[4]}]
set_load -pin_load 8.0000 [get_ports {tx_a_data[3]}]
set_load -pin_load 8.0000 [get_ports {tx_a_data[2]}]
set_load -pin_load 8.0000 [get_ports {tx_a_data[1]}]
set_load -pin_load 8.0000 [get_ports {tx_a_data[0]}]
set_load -pin_load 8.0000 [get_ports {tx_b_data[5]}]
set_load -pin_load 8.0000 [get_ports {tx_b_data[4]}]
set_load -pin_load 8.0000 [get_ports {tx_b_data[3]}]
set_load -pin_load 8.0000 [get_ports {tx_b_data[2]}]
set_load -pin_load 8.0000 [get_ports {tx_b_data[1]}]
set_load -pin_load 8.0000 [get_ports {tx_b_data[0]}]
set_input_transition 0.5000 [get_ports {core_clk}]
set_input_transition 0.5000 [get_ports {dclk}]
set_input_transition 0.5000 [get_ports {dec_last}]
set_input_transition 0.5000 [get_ports {dec_valid}]
set_input_transition 0.5000 [get_ports {rst_n}]
set_input_transition 0.5000 [get_ports {rx_clk}]
set_input_transition 0.5000 [get_ports {rx_i_valid}]
set_input_transition 0.5000 [get_ports {rx_q_sob}]
set_input_transition 0.5000 [get_ports {scan_en}]
set_input_transition 0.5000 [get_ports {spi_cs_n}]
set_input_transition 0.5000 [get_ports {spi_mosi}]
set_input_transition 0.5000 [get_ports {spi_sck}]
set_input_transition 0.5000 [get_ports {test_mode}]
set_input_transition 0.5000 [get_ports {dec_data[3]}]
set_input_transition 0.5000 [get_ports {dec_data[2]}]
set_input_transition 0.5000 [get_ports {dec_data[1]}]
set_input_transition 0.5000 [get_ports {dec_data[0]}]
set_input_transition 0.5000 [get_ports {rx_i_data[5]}]
set_input_transition 0.5000 [get_ports {rx_i_data[4]}]
set_input_transition 0.5000 [get_ports {rx_i_data[3]}]
set_input_transition 0.5000 [get_ports {rx_i_data[2]}]
set_input_transition 0.5000 [get_ports {rx_i_data[1]}]
set_input_transition 0.5000 [get_ports {rx_i_data[0]}]
set_input_transition 0.5000 [get_ports {rx_q_data[5]}]
set_input_transition 0.5000 [get_ports {rx_q_data[4]}]
set_input_transition 0.5000 [get_ports {rx_q_data[3]}]
set_input_transition 0.5000 [get_ports {rx_q_data[2]}]
set_input_transition 0.5000 [get_ports {rx_q_data[1]}]
set_input_transition 0.5000 [get_ports {rx_q_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadIOVdd}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadIOVss}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadInOut16mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadInOut30mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadInOut4mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadIn}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadOut16mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadOut30mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadOut4mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadTriOut16mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadTriOut30mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadTriOut4mA}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadVdd}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadVss}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadIOVdd}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadIOVss}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadInOut16mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadInOut30mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadInOut4mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadIn}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadOut16mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadOut30mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadOut4mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadTriOut16mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadTriOut30mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadTriOut4mA}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadVdd}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadVss}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
