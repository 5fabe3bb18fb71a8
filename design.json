{
  "top": "trakai_rla",
  "files": [
    "rtl/angle_unit.sv",
    "rtl/bank_port.sv",
    "rtl/basis_port.sv",
    "rtl/clock_gate.sv",
    "rtl/core_status.sv",
    "rtl/csr.sv",
    "rtl/dispatcher.sv",
    "rtl/divider.sv",
    "rtl/ingest.sv",
    "rtl/ingest_weight.sv",
    "rtl/isqrt.sv",
    "rtl/lane.sv",
    "rtl/lane_mac.sv",
    "rtl/output_unit.sv",
    "rtl/ram_bank.sv",
    "rtl/ram_basis.sv",
    "rtl/reset_pipe.sv",
    "rtl/selector.sv",
    "rtl/split_adder.sv",
    "rtl/trakai_rla.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.738,
      "target_ns": 1.738
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trakai_rla_tb",
    "files": [
      "tb/trakai_rla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=settings",
      "+test=handover",
      "+test=sweep_cap",
      "+test=backpressure",
      "+test=stall",
      "+test=cfg_phase",
      "+test=early_stop",
      "+test=mixed",
      "+test=framing",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rla_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trakai_rla.sdc"
    ]
  },
  "goal": {
    "figure": "group_cycles_at_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
