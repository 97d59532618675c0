{
  "top": "eisack",
  "files": [
    "rtl/eisack_pkg.sv",
    "rtl/channel.sv",
    "rtl/channel_capture.sv",
    "rtl/channel_dpll.sv",
    "rtl/channel_filter.sv",
    "rtl/channel_multiplier.sv",
    "rtl/channel_peaks.sv",
    "rtl/channel_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/eisack.sv",
    "rtl/eisack_core.sv",
    "rtl/host.sv",
    "rtl/host_bridge.sv",
    "rtl/host_registers.sv",
    "rtl/host_spi.sv",
    "rtl/mbist.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rx_align.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_demap.sv",
    "rtl/rx_descramble.sv",
    "rtl/rx_pointer.sv",
    "rtl/scan_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/synchronizer.sv",
    "rtl/tx_arbiter.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_framer_registers.sv",
    "rtl/tx_lane.sv",
    "rtl/tx_offset.sv",
    "rtl/tx_path_ring.sv",
    "rtl/tx_pattern_engine.sv",
    "rtl/tx_scramble.sv",
    "rtl/tx_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5734,
      "target_ns": 8.5734
    },
    {
      "port": "rx_clk",
      "period_ns": 25.7202,
      "target_ns": 25.7202
    },
    {
      "port": "spi_sclk",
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
    "top": "eisack_tb",
    "files": [
      "tb/eisack_model.sv",
      "tb/eisack_spi_host.sv",
      "tb/eisack_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=bist",
      "+test=align",
      "+test=pointers",
      "+test=jitter",
      "+test=capture",
      "+test=spi",
      "+test=resets",
      "+test=bist_traffic",
      "+test=tributaries",
      "+test=registers",
      "+test=h2_cuts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/eisack_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
