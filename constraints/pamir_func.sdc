# CORE_CLK
create_clock -name CORE_CLK -period 8.68 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CORE_CLK]

# TXCLK_DIV
# The divider flop drives the test clock mux. The clock is defined on the mux
# output rather than on the flop, because the tree builder crashes on a
# generated clock at a register output.
create_generated_clock -name TXCLK_DIV -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core/u_clock_reset/u_txdiv_mux/u_cell/X]
set_clock_uncertainty -setup 0.5 [get_clocks TXCLK_DIV]
set_clock_uncertainty -hold 0.05 [get_clocks TXCLK_DIV]

# TXCLK
# tx_clk is TXCLK_DIV through a constant-input mux whose select is the clock,
# so the forwarded clock is the inverse of its master.
create_generated_clock -name TXCLK -source [get_pins u_core/u_clock_reset/u_txdiv_mux/u_cell/X] \
  -master_clock TXCLK_DIV -divide_by 1 -invert [get_ports tx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks TXCLK]
set_clock_uncertainty -hold 0.05 [get_clocks TXCLK]

# RXCLK
create_clock -name RXCLK -period 17.36 [get_ports rx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks RXCLK]
set_clock_uncertainty -hold 0.05 [get_clocks RXCLK]

# DCLK
create_clock -name DCLK -period 16.0 [get_ports dclk]
set_clock_uncertainty -setup 0.5 [get_clocks DCLK]
set_clock_uncertainty -hold 0.05 [get_clocks DCLK]

# SCK
create_clock -name SCK -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 2.0 [get_clocks SCK]
set_clock_uncertainty -hold 0.05 [get_clocks SCK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# test_mode is tied low on the board, so every test clock mux passes its
# functional clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low on the board outside scan shift.
set_case_analysis 0 [get_ports scan_en]

source constraints/pads.sdc

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The pad cells are characterized at typical conditions only, so they take
# twice the derate of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPad*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPad*]

# RX lanes, from RXCLK at its pin
set rx_inputs [get_ports {rx_i_valid rx_i_data[*] rx_q_sob rx_q_data[*]}]
set_input_delay -clock RXCLK -max 9.0 $rx_inputs
set_input_delay -clock RXCLK -min 2.0 $rx_inputs

# DEC lane, from DCLK at its pin
set dec_inputs [get_ports {dec_data[*] dec_valid dec_last}]
set_input_delay -clock DCLK -max 8.0 $dec_inputs
set_input_delay -clock DCLK -min 1.5 $dec_inputs

# TX lanes, the decoder's setup and hold at tx_clk
set tx_outputs [get_ports {tx_a_valid tx_a_data[*] tx_b_sob tx_b_data[*]}]
set_output_delay -clock TXCLK -max 7.0 $tx_outputs
set_output_delay -clock TXCLK -min -2.0 $tx_outputs

# SPI, 20% of the SCK period, from the edge at the pin
# The host runs SPI mode 0: it changes spi_cs_n and spi_mosi on the falling
# edge of spi_sck, and the target samples them on the rising edge, so the
# inputs count from the falling edge. spi_miso changes on the falling edge
# and the host samples it on the rising one.
set_input_delay -clock SCK -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock SCK -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock SCK -max 20.0 [get_ports spi_miso]
set_output_delay -clock SCK -min 0.0 [get_ports spi_miso]

# interrupt, 20% of the CORE_CLK period, from the mean clock arrival
# irq is a level that the host samples through its own synchronizer, so it
# is bounded from the registers' clock like a crossing.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival CORE_CLK]
set_output_delay {*}$core_reference -max 1.736 [get_ports irq]
set_output_delay {*}$core_reference -min 0.0 [get_ports irq]

# chip reset
# rst_n is asynchronous and only reaches the reset synchronizers, so it is
# given a reference clock and a one-period bound, and no hold check.
set_input_delay -clock CORE_CLK 0.0 [get_ports rst_n]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
# Release is synchronized in every domain, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_n]

# RXCLK and CORE_CLK
# The RX FIFO crosses on Gray-coded pointers and two-flop synchronizers, so
# each crossing is bounded by one CORE_CLK period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks RXCLK] -to [get_clocks CORE_CLK]
# RXCLK to CORE_CLK is asynchronous, with no hold relation.
set_false_path -hold -from [get_clocks RXCLK] -to [get_clocks CORE_CLK]
# The read pointer and the core-side reset reach the RXCLK side through
# synchronizers in the same way.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks RXCLK]
# CORE_CLK to RXCLK is asynchronous, with no hold relation.
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks RXCLK]

# DCLK and CORE_CLK
# The return-buffer slot handshake and the reset release cross on toggles and
# two-flop synchronizers. Both SRAM ports are registered in their own domain.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks DCLK] -to [get_clocks CORE_CLK]
# DCLK to CORE_CLK is asynchronous, with no hold relation.
set_false_path -hold -from [get_clocks DCLK] -to [get_clocks CORE_CLK]
# Slot arm and release toggles and the DEC side's reset request reach the DCLK side
# through synchronizers.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks DCLK]
# CORE_CLK to DCLK is asynchronous, with no hold relation.
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks DCLK]

# SCK and CORE_CLK
# The SPI target and the register file are joined by a toggle handshake whose
# data stays stable for at least two CORE_CLK cycles after the toggle.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks SCK] -to [get_clocks CORE_CLK]
# SCK to CORE_CLK is asynchronous, with no hold relation.
set_false_path -hold -from [get_clocks SCK] -to [get_clocks CORE_CLK]
# Read data and the acknowledge toggle go back to the SCK side held stable
# by the same handshake.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks SCK]
# CORE_CLK to SCK is asynchronous, with no hold relation.
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks SCK]

# spi_cs_n also reaches the register file through its own synchronizer. Its
# arrival counts from the SCK edge of its input delay, so the bound is that
# 20 ns plus one CORE_CLK period.
set_max_delay 28.68 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks CORE_CLK]
