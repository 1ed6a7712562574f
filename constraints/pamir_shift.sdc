# CORE_CLK at 20 MHz
create_clock -name CORE_CLK -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CORE_CLK]

# TXCLK
# In shift the test muxes pass CORE_CLK to the TX launch flops, and tx_clk is
# its inverse through the constant-input mux.
create_generated_clock -name TXCLK -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks TXCLK]
set_clock_uncertainty -hold 0.05 [get_clocks TXCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift mode
# The tester holds test_mode high, so every domain clock is CORE_CLK
# through its test mux.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en high, so every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/pads.sdc

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The pad cells are characterized at typical conditions only, so they take
# twice the derate of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPad*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPad*]

# tester inputs, 5 to 20 ns after the core_clk edge at the pin
# The tester drives the scan inputs and the held side inputs alike.
set tester_inputs [get_ports {rx_i_valid rx_i_data[*] rx_q_sob rx_q_data[*] dec_data[*] dec_valid dec_last spi_cs_n spi_mosi}]
set_input_delay -clock CORE_CLK -max 20.0 $tester_inputs
set_input_delay -clock CORE_CLK -min 5.0 $tester_inputs

# scan out
set scan_outputs [get_ports {tx_a_data[*] tx_b_data[*]}]
set_output_delay -clock CORE_CLK -max 20.0 $scan_outputs
set_output_delay -clock CORE_CLK -min 0.0 $scan_outputs

# other outputs, 20% of the period, from the edge at the pin
set other_outputs [get_ports {tx_a_valid tx_b_sob spi_miso}]
set_output_delay -clock CORE_CLK -max 10.0 $other_outputs
set_output_delay -clock CORE_CLK -min 0.0 $other_outputs

# interrupt, 20% of the period, from the mean clock arrival
# irq is sampled by the host through its own synchronizer.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival CORE_CLK]
set_output_delay {*}$core_reference -max 10.0 [get_ports irq]
set_output_delay {*}$core_reference -min 0.0 [get_ports irq]

# chip reset
# rst_n reaches the reset pins directly in test mode. It is held steady
# during shift, so it keeps a one-period bound and no hold check.
set_input_delay -clock CORE_CLK 0.0 [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n does not change during shift, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_n]
