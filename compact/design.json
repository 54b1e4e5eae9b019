{
  "top": "buller_ioc",
  "files": [
    "build/compact/src/rtl/clock_gate.sv",
    "build/compact/src/rtl/sync_2ff.sv",
    "build/compact/src/rtl/ram_2clk_64x64.sv",
    "build/compact/src/rtl/clock_reset.sv",
    "build/compact/src/rtl/reg_port.sv",
    "build/compact/src/rtl/txn_tracker.sv",
    "build/compact/src/rtl/ring_stop.sv",
    "build/compact/src/rtl/snoop_responder.sv",
    "build/compact/src/rtl/req_ingress.sv",
    "build/compact/src/rtl/read_return.sv",
    "build/compact/src/rtl/buller_ioc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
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
      "build/compact/src/tb/buller_ioc_model.sv",
      "build/compact/src/tb/buller_ioc_ring.sv",
      "build/compact/src/tb/buller_ioc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=basic",
      "+test=snoop",
      "+test=retry",
      "+test=full +hub_stalls",
      "+test=fairness",
      "+test=starve_reserve",
      "+test=ring_reset",
      "+test=io_reset",
      "+test=stop_id_change",
      "+test=cfg_reset +cfg_reset_sweep",
      "+test=workload",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/compact/src/tb/buller_ioc_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
