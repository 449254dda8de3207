{
  "top": "tcu",
  "files": [
    "rtl/tcu_slice_pkg.sv",
    "rtl/signature_hash.sv",
    "rtl/clock_gate.sv",
    "rtl/lockup_latch.sv",
    "rtl/sram_256x128.sv",
    "rtl/slice_ingress.sv",
    "rtl/dir_lookup.sv",
    "rtl/dir_update.sv",
    "rtl/write_buffer.sv",
    "rtl/signature_array.sv",
    "rtl/sweep_engine.sv",
    "rtl/mbist_engine.sv",
    "rtl/tcu_slice.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/apb_bridge.sv",
    "rtl/csr_block.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_crossing.sv",
    "rtl/mbist_control.sv",
    "rtl/probe_ingress.sv",
    "rtl/access_ingress.sv",
    "rtl/thread_state.sv",
    "rtl/conflict_resolver.sv",
    "rtl/abort_control.sv",
    "rtl/sweep_control.sv",
    "rtl/slice_control.sv",
    "rtl/tcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcu_tb",
    "files": [
      "tb/tcu_tb_pkg.sv",
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=conflict",
      "+test=evict",
      "+test=sweep",
      "+test=reset",
      "+test=apb",
      "+test=tap",
      "+test=cases",
      "+test=tap_start_reset",
      "+test=power_up",
      "+test=sweep_throughput"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcu_model.py",
  "macros": [
    "fakeram_256x128",
    "tcu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcu/config.mk",
    "sdc": [
      "constraints/tcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
