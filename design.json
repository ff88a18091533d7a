{
  "top": "leq",
  "files": [
    "rtl/leq_sync.sv",
    "rtl/leq_reset_sync.sv",
    "rtl/leq_clock_gate.sv",
    "rtl/leq_sram_128x64.sv",
    "rtl/leq_elastic_buffer.sv",
    "rtl/leq_lane_rx.sv",
    "rtl/leq_table_rx.sv",
    "rtl/leq_csr.sv",
    "rtl/leq_intake.sv",
    "rtl/leq_slot_state.sv",
    "rtl/leq_source_writer.sv",
    "rtl/leq_bank.sv",
    "rtl/leq_release.sv",
    "rtl/leq.sv"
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
      "tb/leq_tb.sv"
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
  "model": "model/leq_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
