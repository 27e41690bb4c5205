{
  "top": "lilac_gc",
  "files": [
    "build/eco2/src/rtl/gc_pkg.sv",
    "build/eco2/src/rtl/gc_sync.sv",
    "build/eco2/src/rtl/gc_reset_sync.sv",
    "build/eco2/src/rtl/gc_clock_gate.sv",
    "build/eco2/src/rtl/gc_sram.sv",
    "build/eco2/src/rtl/gc_mem_arb.sv",
    "build/eco2/src/rtl/gc_clkrst.sv",
    "build/eco2/src/rtl/gc_frontend.sv",
    "build/eco2/src/rtl/gc_accum.sv",
    "build/eco2/src/rtl/gc_canceller.sv",
    "build/eco2/src/rtl/gc_adapter.sv",
    "build/eco2/src/rtl/gc_correlator.sv",
    "build/eco2/src/rtl/gc_spi.sv",
    "build/eco2/src/rtl/gc_regs.sv",
    "build/eco2/src/rtl/gc_mbist.sv",
    "build/eco2/src/rtl/gc_adapter_fifo.sv",
    "build/eco2/src/rtl/gc_adapter_tap.sv",
    "build/eco2/src/rtl/gc_cluster.sv",
    "build/eco2/src/rtl/gc_cluster_select.sv",
    "build/eco2/src/rtl/gc_corr_fifo.sv",
    "build/eco2/src/rtl/gc_corr_mac.sv",
    "build/eco2/src/rtl/gc_csa_tree.sv",
    "build/eco2/src/rtl/gc_fir.sv",
    "build/eco2/src/rtl/gc_multiplier.sv",
    "build/eco2/src/rtl/gc_peak_search.sv",
    "build/eco2/src/rtl/lilac_gc_core.sv",
    "build/eco2/src/rtl/lilac_gc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.259,
      "target_ns": 9.259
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
    "top": "lilac_gc_tb",
    "files": [
      "build/eco2/src/tb/gc_tb_sram.sv",
      "build/eco2/src/tb/lilac_gc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=canceller",
      "+test=move",
      "+test=spi_regs",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault",
      "+test=clamp_flag",
      "+test=handshake",
      "+test=handshake_rescan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lilac_gc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lilac_gc_func.sdc"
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
