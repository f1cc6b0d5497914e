{
  "top": "fibrolite_xbar",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p_128x64.v",
    "rtl/slice_hash.v",
    "rtl/credit_manager.v",
    "rtl/ingress_port.v",
    "rtl/request_queue.v",
    "rtl/token_bucket.v",
    "rtl/rate_generator.v",
    "rtl/switch_allocator.v",
    "rtl/crossbar_switch.v",
    "rtl/egress_port.v",
    "rtl/qos_monitor.v",
    "rtl/config_unit.v",
    "rtl/mgmt_port.v",
    "rtl/fibrolite_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fibrolite_xbar_tb",
    "files": [
      "tb/xbar_model.sv",
      "tb/fibrolite_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=depth_zero",
      "+test=throttle",
      "+test=bounds",
      "+test=config",
      "+test=mgmt",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=saturation",
      "+test=own_slots +then=starvation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xbar_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ESA: Improving GPU Utilization with Elastic Isolation for ML Inference Services"
    ]
  }
}
