{
  "top": "lilac_gc",
  "files": [
    "rtl/gc_pkg.sv",
    "rtl/gc_sync.sv",
    "rtl/gc_reset_sync.sv",
    "rtl/gc_clock_gate.sv",
    "rtl/gc_sram.sv",
    "rtl/gc_mem_arb.sv",
    "rtl/gc_clkrst.sv",
    "rtl/gc_frontend.sv",
    "rtl/gc_accum.sv",
    "rtl/gc_canceller.sv",
    "rtl/gc_adapter.sv",
    "rtl/gc_correlator.sv",
    "rtl/gc_spi.sv",
    "rtl/gc_regs.sv",
    "rtl/gc_mbist.sv",
    "rtl/gc_adapter_fifo.sv",
    "rtl/gc_adapter_tap.sv",
    "rtl/gc_cluster.sv",
    "rtl/gc_cluster_select.sv",
    "rtl/gc_corr_fifo.sv",
    "rtl/gc_corr_mac.sv",
    "rtl/gc_csa_tree.sv",
    "rtl/gc_fir.sv",
    "rtl/gc_multiplier.sv",
    "rtl/gc_peak_search.sv",
    "rtl/lilac_gc_core.sv",
    "rtl/lilac_gc.sv"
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
      "tb/gc_tb_sram.sv",
      "tb/lilac_gc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=canceller",
      "+test=move",
      "+test=spi_regs",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault"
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
