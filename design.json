{
  "top": "pamir_chip",
  "files": [
    "rtl/pamir_chip.v",
    "rtl/pamir_core.v",
    "rtl/clock_reset.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl/sat_counter.v",
    "rtl/rx_capture.v",
    "rtl/rx_writer.v",
    "rtl/sample_store.v",
    "rtl/sram_512x32.v",
    "rtl/replica_table.v",
    "rtl/sram_64x64.v",
    "rtl/dec_capture.v",
    "rtl/return_buffer.v",
    "rtl/sram_2p_256x16.v",
    "rtl/canceller.v",
    "rtl/combiner.v",
    "rtl/sine_table.v",
    "rtl/tx_output.v",
    "rtl/scheduler.v",
    "rtl/spi_slave.v",
    "rtl/spi_regs.v",
    "rtl/rev_bit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "rx_clk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "dclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pamir_tb",
    "files": [
      "tb/pamir_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=reset_rx",
      "+test=reset_dec",
      "+test=reset_core",
      "+test=reset_chip",
      "+test=reset_min",
      "+test=dec_frames",
      "+test=swap",
      "+test=spi_map",
      "+test=wrap",
      "+test=rx_align",
      "+test=overload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pamir_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pamir_func.sdc",
      "constraints/pamir_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
