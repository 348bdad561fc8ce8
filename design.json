{
  "top": "barbizon_chip",
  "files": [
    "rtl/bz_sync.sv",
    "rtl/bz_reset_sync.sv",
    "rtl/bz_clock_gate.sv",
    "rtl/bz_clock_mux.sv",
    "rtl/bz_sram_ring.sv",
    "rtl/bz_sram_context.sv",
    "rtl/bz_sram_history.sv",
    "rtl/bz_sram_filter.sv",
    "rtl/bz_sram_monitor.sv",
    "rtl/bz_capture.sv",
    "rtl/bz_arbiter.sv",
    "rtl/bz_lane.sv",
    "rtl/bz_disc.sv",
    "rtl/bz_nav_rom.sv",
    "rtl/bz_nav_lane.sv",
    "rtl/bz_nav_recip.sv",
    "rtl/bz_nav.sv",
    "rtl/bz_spoof.sv",
    "rtl/bz_spi.sv",
    "rtl/bz_regs.sv",
    "rtl/bz_time.sv",
    "rtl/bz_clock_control.sv",
    "rtl/barbizon_core.sv",
    "rtl/barbizon_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "fe_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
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
    "top": "barbizon_tb",
    "files": [
      "tb/barbizon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=six",
      "+test=spread +verilator+rand+reset+2",
      "+test=idle",
      "+test=spoof",
      "+test=resets",
      "+test=restart",
      "+test=cases",
      "+test=time",
      "+test=rejoin"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/barbizon.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_rate_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": []
}
