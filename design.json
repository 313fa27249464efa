{
  "top": "wantage_pex",
  "files": [
    "rtl/pex_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/fifo_reset_link.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/report_fifo.sv",
    "rtl/pulse_front_end.sv",
    "rtl/decoder_queue.sv",
    "rtl/decoder_slots.sv",
    "rtl/reply_decoder.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator_select.sv",
    "rtl/plot_merge.sv",
    "rtl/plot_sweeper.sv",
    "rtl/correlator.sv",
    "rtl/control_ring.sv",
    "rtl/control_snapshot.sv",
    "rtl/status_counters.sv",
    "rtl/memory_bist.sv",
    "rtl/test_port.sv",
    "rtl/reset_control.sv",
    "rtl/pex_core.sv",
    "rtl/wantage_pex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "smp_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "wrstn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wantage_pex_tb",
    "files": [
      "tb/wantage_pex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=garble",
      "+test=workload",
      "+test=pipeline",
      "+test=edges",
      "+test=backpressure",
      "+test=resets",
      "+test=bist",
      "+test=testport",
      "+test=testpoints",
      "+test=overflow",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pex_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_corr_cycles_per_reply",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}