{
  "top": "leq",
  "files": [
    "build/compact/src/rtl/leq_sync.sv",
    "build/compact/src/rtl/leq_reset_sync.sv",
    "build/compact/src/rtl/leq_clock_gate.sv",
    "build/compact/src/rtl/leq_sram_128x64.sv",
    "build/compact/src/rtl/leq_elastic_buffer.sv",
    "build/compact/src/rtl/leq_lane_rx.sv",
    "build/compact/src/rtl/leq_table_rx.sv",
    "build/compact/src/rtl/leq_csr.sv",
    "build/compact/src/rtl/leq_intake.sv",
    "build/compact/src/rtl/leq_slot_state.sv",
    "build/compact/src/rtl/leq_source_writer.sv",
    "build/compact/src/rtl/leq_bank.sv",
    "build/compact/src/rtl/leq_release.sv",
    "build/compact/src/rtl/leq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    },
    {
      "port": "qdr_rclk0",
      "period_ns": 1.875,
      "target_ns": 1.875
    },
    {
      "port": "qdr_rclk1",
      "period_ns": 1.875,
      "target_ns": 1.875
    },
    {
      "port": "rld_rclk0",
      "period_ns": 1.875,
      "target_ns": 1.875
    },
    {
      "port": "rld_rclk1",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "qdr_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "qdr_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rld_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rld_rst_n1",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leq_tb",
    "files": [
      "build/compact/src/tb/leq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=latency",
      "+test=sparse",
      "+test=resets",
      "+test=handshake",
      "+test=drain",
      "+test=registers",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/compact/src/model/leq_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mkeys_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
