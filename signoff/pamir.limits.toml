kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# functional mode
[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "TXCLK_DIV"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "TXCLK"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "RXCLK"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "DCLK"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "SCK"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 2.0]

# scan shift mode, 20 MHz on CORE_CLK
[[timing.clock]]
name = "CORE_CLK"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "TXCLK_DIV"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.5]
optional = true

[[timing.clock]]
name = "TXCLK"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.5]
optional = true

# any other clock
[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.5]

# RX lanes I and Q: input delay from RXCLK at its pin
[[timing.port]]
name = ["rx_i_*", "rx_q_*"]
modes = ["func"]
input_ns = [2.0, 9.0]
against = "pin"

# DEC lane: input delay from DCLK at its pin
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [1.5, 8.0]
against = "pin"

# TX lanes A and B: the decoder's 7.0 ns setup and 2.0 ns hold at TXCLK
[[timing.port]]
name = ["tx_a_*", "tx_b_*"]
modes = ["func"]
output_ns = [-2.0, 7.0]
against = "pin"

# scan shift: the tester drives every data input, scan inputs on the RX
# data pins and the held side inputs alike, 5 to 20 ns after the core_clk
# edge at its pin
[[timing.port]]
name = ["rx_i_*", "rx_q_*", "dec_*", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [5.0, 20.0]
against = "pin"

[[timing.port]]
name = ["tx_a_data*", "tx_b_data*"]
modes = ["shift"]
output_ns = [0.0, 20.0]
against = "pin"

# irq is a level output that the host samples asynchronously through its own
# synchronizer, so it is bounded from the registers' clock like a crossing,
# not from the core_clk pin
[[timing.port]]
name = ["irq"]
modes = ["func", "shift"]
output_pct = [0.0, 20.0]
against = "mean"

# SPI and any other timed port, as shares of its clock's period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
load_ff = 8000

[[goal]]
figure = "bench_estimate_cycles"
max = 128

[[goal]]
figure = "bench_cancel_cycles"
max = 260

[[goal]]
figure = "bench_rx_dropped"
max = 0

# outline at RTL freeze: the square core that 53% utilization gave, in its
# pad ring (2,419 um die)
[[goal]]
figure = "die_area_um2"
max = 5852000
