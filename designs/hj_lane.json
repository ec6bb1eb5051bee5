{
  "top": "hj_lane",
  "files": [
    "rtl/hj_pkg.sv",
    "rtl/hj_sram.sv",
    "rtl/hj_clock_gate.sv",
    "rtl/hj_sync.sv",
    "rtl/hj_ring_node.sv",
    "rtl/hj_cdc_snapshot.sv",
    "rtl/hj_lane_ring.sv",
    "rtl/hj_lane_queue.sv",
    "rtl/hj_lane_input.sv",
    "rtl/hj_cold_table.sv",
    "rtl/hj_hot_table.sv",
    "rtl/hj_lane_output.sv",
    "rtl/hj_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hj_tb",
    "files": [
      "rtl/hj_cdc_config.sv",
      "rtl/hj_top_ring.sv",
      "rtl/hj_sketch.sv",
      "rtl/hj_classify.sv",
      "rtl/hj_ingress.sv",
      "rtl/hj_lane_port.sv",
      "rtl/hj_dispatch.sv",
      "rtl/hj_front.sv",
      "rtl/hj_gated_register.sv",
      "rtl/hj_result_queue.sv",
      "rtl/hj_merge.sv",
      "rtl/mariestad_hj.sv",
      "tb/hj_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sketch",
      "+test=spills",
      "+test=skew",
      "+test=random +seed=1",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=3",
      "+test=handshake_reset",
      "+test=config_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hj_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hj_lane.mk",
    "sdc": [
      "constraints/hj_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
