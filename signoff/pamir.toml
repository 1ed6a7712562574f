include = "signoff/pamir.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# pad cells, corner cells included, come from the I/O libraries
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_dummy.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_dummy.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_dummy.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# physical flow: modes and the files it builds
[[mode]]
name = "func"
sdc = ["constraints/pamir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pamir_shift.sdc"]

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/pamir/base/1_2_yosys.v"

# Every output drives the 8 pF board load, above the output pad's own Liberty
# limit and within its delay tables.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tx_a_valid/pad", "u_pad_tx_a_data_0/pad", "u_pad_tx_a_data_1/pad", "u_pad_tx_a_data_2/pad", "u_pad_tx_a_data_3/pad", "u_pad_tx_a_data_4/pad", "u_pad_tx_a_data_5/pad", "u_pad_tx_clk/pad", "u_pad_tx_b_sob/pad", "u_pad_tx_b_data_0/pad", "u_pad_tx_b_data_1/pad", "u_pad_tx_b_data_2/pad", "u_pad_tx_b_data_3/pad", "u_pad_tx_b_data_4/pad", "u_pad_tx_b_data_5/pad"]
reason = "8 pF board load on every output, within the pad's delay tables"
