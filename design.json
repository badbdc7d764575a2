{
  "top": "ibc_rate",
  "files": [
    "rtl/ibc_reset_sync.v",
    "rtl/ibc_clock_gate.v",
    "rtl/ibc_sram_sp_64x256.v",
    "rtl/ibc_sram_tp_128x64.v",
    "rtl/ibc_ingress.v",
    "rtl/ibc_cfg.v",
    "rtl/ibc_cand_buf.v",
    "rtl/ibc_sched.v",
    "rtl/ibc_fb.v",
    "rtl/ibc_pred.v",
    "rtl/ibc_valid.v",
    "rtl/ibc_cost.v",
    "rtl/ibc_lane.v",
    "rtl/ibc_prune.v",
    "rtl/ibc_rank.v",
    "rtl/ibc_egress.v",
    "rtl/ibc_rate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ibc_rate_tb",
    "files": [
      "tb/ibc_rate_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=directed +valid=random +ready=random +feedback=random +seed=11",
      "+test=config",
      "+test=config +valid=random +ready=random +feedback=late +seed=12",
      "+test=overflow",
      "+test=random1 +valid=random +ready=random +feedback=random +seed=1",
      "+test=random2 +feedback=late",
      "+test=random2 +valid=random +ready=random +feedback=late +seed=2",
      "+test=reset +valid=random +ready=random +seed=3",
      "+test=reset +feedback=late +seed=4",
      "+test=workload",
      "+test=mixed_feedback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/ibc_rate_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}