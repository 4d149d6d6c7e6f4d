{
  "top": "skipper_dcp",
  "files": [
    "rtl/dcp_pkg.sv",
    "rtl/dcp_sync.sv",
    "rtl/dcp_reset_sync.sv",
    "rtl/dcp_clock_gate.sv",
    "rtl/dcp_sram_bank.sv",
    "rtl/dcp_chain.sv",
    "rtl/dcp_ingest.sv",
    "rtl/dcp_history.sv",
    "rtl/dcp_tap_loader.sv",
    "rtl/dcp_lane.sv",
    "rtl/dcp_peak.sv",
    "rtl/dcp_predictor.sv",
    "rtl/dcp_control.sv",
    "rtl/dcp_apb_regs.sv",
    "rtl/skipper_dcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    }
  ],
  "bench": {
    "top": "skipper_dcp_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=arith",
      "+test=history",
      "+test=remap",
      "+test=commit_reset",
      "+test=resets",
      "+test=resets_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=port_resets +verilator+rand+reset+1",
      "+test=commit_load",
      "+test=shadow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
