{
  "top": "buller_ioc",
  "files": [
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/sync_2ff.sv",
    "build/fast/src/rtl/ram_2clk_64x64.sv",
    "build/fast/src/rtl/clock_reset.sv",
    "build/fast/src/rtl/reg_port.sv",
    "build/fast/src/rtl/txn_tracker.sv",
    "build/fast/src/rtl/ring_stop.sv",
    "build/fast/src/rtl/snoop_responder.sv",
    "build/fast/src/rtl/req_ingress.sv",
    "build/fast/src/rtl/read_return.sv",
    "build/fast/src/rtl/buller_ioc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    }
  ],
  "reset": {
    "port": "rst_ring_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_io_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "buller_ioc_tb",
    "files": [
      "build/fast/src/tb/buller_ioc_model.sv",
      "build/fast/src/tb/buller_ioc_ring.sv",
      "build/fast/src/tb/buller_ioc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=basic +period_ns=0.833333",
      "+test=snoop +period_ns=0.833333",
      "+test=retry +period_ns=0.833333",
      "+test=full +hub_stalls +period_ns=0.833333",
      "+test=fairness +period_ns=0.833333",
      "+test=starve_reserve +period_ns=0.833333",
      "+test=ring_reset +period_ns=0.833333",
      "+test=io_reset +period_ns=0.833333",
      "+test=stop_id_change +period_ns=0.833333",
      "+test=cfg_reset +cfg_reset_sweep +period_ns=0.833333",
      "+test=workload +home_latency=46 +period_ns=0.833333",
      "+test=random +seed=1 +period_ns=0.833333"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/fast/src/tb/buller_ioc_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fast/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
