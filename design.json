{
  "top": "caprera_mls",
  "files": [
    "rtl/mls_pkg.sv",
    "rtl/caprera_mls.sv",
    "rtl/mls_async_fifo.sv",
    "rtl/mls_cell_fifo.sv",
    "rtl/mls_clock_gate.sv",
    "rtl/mls_clock_mux.sv",
    "rtl/mls_config_sync.sv",
    "rtl/mls_core.sv",
    "rtl/mls_counter_sync.sv",
    "rtl/mls_crc32.sv",
    "rtl/mls_egress.sv",
    "rtl/mls_framer.sv",
    "rtl/mls_hash.sv",
    "rtl/mls_ingress.sv",
    "rtl/mls_link.sv",
    "rtl/mls_link_counters.sv",
    "rtl/mls_queue_lists.sv",
    "rtl/mls_reassembly_buffer.sv",
    "rtl/mls_receiver.sv",
    "rtl/mls_regfile.sv",
    "rtl/mls_release.sv",
    "rtl/mls_req_pool.sv",
    "rtl/mls_reset_sync.sv",
    "rtl/mls_sram_64x256.sv",
    "rtl/mls_striper.sv",
    "rtl/mls_sync.sv",
    "rtl/mls_tag_table.sv",
    "rtl/mls_test_clock_mux.sv",
    "rtl/mls_token_counter.sv",
    "rtl/mls_traffic_cclk.sv",
    "rtl/mls_traffic_lclk.sv",
    "rtl/mls_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk_b",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "crst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caprera_mls_tb",
    "files": [
      "tb/mls_tb_pkg.sv",
      "tb/mls_device.sv",
      "tb/caprera_mls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=compat",
      "+test=reset_link",
      "+test=reset_cclk",
      "+test=reset_both",
      "+test=stride",
      "+test=errors",
      "+test=tokens",
      "+test=release",
      "+test=backpressure",
      "+test=registers",
      "+test=stale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mls_tb_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/full.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
