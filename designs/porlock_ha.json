{
  "top": "porlock_ha",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_hdr_32x46.sv",
    "rtl/sram_line_64x256.sv",
    "rtl/bank_cam.sv",
    "rtl/bank_chain.sv",
    "rtl/bank_collect.sv",
    "rtl/bank_entry.sv",
    "rtl/bank_data.sv",
    "rtl/bank_retire.sv",
    "rtl/bank_gate.sv",
    "rtl/ha_bank.sv",
    "rtl/ring_lane.sv",
    "rtl/seq_order.sv",
    "rtl/snoop_queue.sv",
    "rtl/rsp_assoc.sv",
    "rtl/xbar_ctl.sv",
    "rtl/cfg_decode.sv",
    "rtl/reset_ctl.sv",
    "rtl/idle_monitor.sv",
    "rtl/porlock_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "porlock_ha_tb",
    "files": [
      "tb/ha_bench_pkg.sv",
      "tb/ha_home_model.sv",
      "tb/ha_ring_model.sv",
      "tb/porlock_ha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=reuse",
      "+test=reach",
      "+test=config",
      "+test=reset",
      "+test=idle",
      "+test=errors",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=contention"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ha_home_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "ha_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/porlock_ha/config.mk",
    "sdc": [
      "constraints/porlock_ha.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}