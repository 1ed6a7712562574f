include = "signoff/pamir.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Pad cells come from the kit's I/O Liberty of each corner, and from it alone.
# The kit's sg13g2_io_dummy.lib defines them again beside the physical-only
# corner and filler cells, which the RTL's pad ring needs, so sign-off reads
# those cells alone from $io_physical, which make writes from it at run time
# (scripts/io_physical_lib.py). make liberty-duplicates fails on a cell that
# two files of a corner define.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$io_physical",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$io_physical",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$io_physical",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# physical flow: modes and the files it builds
[[mode]]
name = "func"
sdc = ["constraints/pamir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pamir_shift.sdc"]

# physical flow's results
[vars]
final_odb = "build/flow/8_pamir.odb"
io_physical = "build/lib/sg13g2_io_physical.lib"
final_gds = "build/flow/8_pamir.gds"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/pamir/base/1_2_yosys.v"
odb = "$final_odb"
gds = "$final_gds"

# the chip draws at most 45.0 mW on the bench workload at the typical corner
[[goal]]
figure = "power_mw"
max = 45.0

# hand-off views and reports committed under handoff/ from the release run
# (make handoff-update); make signoff builds each of them before this run
[[rebuilt]]
committed = "handoff/pamir_chip.lef"
built = "build/flow/views/pamir_chip.lef"

[[rebuilt]]
committed = "handoff/pamir_chip_*.lib"
built = "build/flow/views/pamir_chip_*.lib"

[[rebuilt]]
committed = "handoff/pamir_chip_*.sdc"
built = "build/flow/views/pamir_chip_*.sdc"

[[rebuilt]]
committed = "handoff/pamir_tx_outputs_*.txt"
built = "build/flow/views/pamir_tx_outputs_*.txt"

[[rebuilt]]
committed = "handoff/lanes_*.txt"
built = "build/handoff/lanes_*.txt"

[[rebuilt]]
committed = "handoff/pad_order.csv"
built = "build/handoff/pad_order.csv"

# Every output drives the 8 pF board load, above the output pad's own Liberty
# limit and within its delay tables.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tx_a_valid/pad", "u_pad_tx_a_data_0/pad", "u_pad_tx_a_data_1/pad", "u_pad_tx_a_data_2/pad", "u_pad_tx_a_data_3/pad", "u_pad_tx_a_data_4/pad", "u_pad_tx_a_data_5/pad", "u_pad_tx_clk/pad", "u_pad_tx_b_sob/pad", "u_pad_tx_b_data_0/pad", "u_pad_tx_b_data_1/pad", "u_pad_tx_b_data_2/pad", "u_pad_tx_b_data_3/pad", "u_pad_tx_b_data_4/pad", "u_pad_tx_b_data_5/pad"]
reason = "8 pF board load on every output, within the pad's delay tables"

# scan
# Chains are stitched after placement through the scan flops' SCD and SCE
# pins, with scan_en held low in functional mode.
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings
# In shift every reset synchronizer is bypassed and the tester holds rst_n
# inactive, so the raw reset reaches the registers directly.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test mode bypasses the reset synchronizers; rst_n is held inactive during shift"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_clock_reset.u_rx_core_reset_sync.sync_q2", "u_core.u_clock_reset.u_rx_reset_sync.sync_q2", "u_core.u_rx_capture.u_read_reset_sync.sync_q2"]
reason = "the chip reset and the RX path's resets are asserted asynchronously and released through a reset synchronizer in each receiving domain; the RX FIFO's words are read only below the write pointer, which these resets clear on both sides"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core.u_spi_regs.ctrl"]
to = ["u_core.u_clock_reset.u_rx_reset_sync.sync_q1", "u_core.u_clock_reset.u_rx_reset_sync.sync_q2"]
reason = "the RX reset request clears the RXCLK side's reset synchronizer, and the registers below it hold no data that the reset keeps (make reset-paths)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.dec_side_request"]
to = ["u_core.u_clock_reset.u_dec_reset_sync.sync_q1"]
reason = "the DEC and core reset requests reach the DCLK side as data through a two-flop synchronizer, so the DEC side's reset asserts on a DCLK edge and the return buffer's write port keeps its held slots"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_regs.u_sync_select.sync_q1"]
reason = "spi_cs_n is followed in CORE_CLK through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dec_capture.ack_toggle", "u_core.u_dec_capture.done_toggle", "u_core.u_dec_capture.drop_toggle", "u_core.u_rx_capture.lost_gray", "u_core.u_rx_capture.read_gray", "u_core.u_rx_capture.write_bin[3]", "u_core.u_rx_capture.write_gray", "u_core.u_scheduler.arm_toggle", "u_core.u_scheduler.release_toggle", "u_core.u_spi_slave.rd_toggle", "u_core.u_spi_slave.wr_toggle"]
reason = "handshake toggles and Gray-coded FIFO pointers, each into a two-flop synchronizer; synthesis merges the top bit of the RX write pointer with its Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_capture.storage"]
to = ["u_core.u_rx_writer.in_data"]
reason = "RX FIFO words are read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dec_capture.done_status"]
reason = "the slot status is held from the done toggle until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_scheduler.slot_entry", "u_core.u_scheduler.slot_ep"]
reason = "table index and epoch are held from the arm toggle until the release is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.addr", "u_core.u_spi_slave.wr_data"]
reason = "address and write data are held from the request toggle until the next transfer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.rd_data"]
to = ["u_core.u_spi_slave.spi_miso"]
reason = "read data is loaded within the turnaround byte, at least eight SCK periods before the first bit is shifted out"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_core_reset_sync.sync_q2"]
reason = "the core reset clears the SPI target asynchronously; a transfer under way at its release is ignored to its end, so a register upset by the release is never used"
