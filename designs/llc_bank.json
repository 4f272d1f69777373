{
  "top": "llc_bank",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/llc_bch_encoder.sv",
    "rtl/llc_bch_decoder.sv",
    "rtl/llc_sram_256x128.sv",
    "rtl/llc_sram_256x32.sv",
    "rtl/llc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llc_bank_tb",
    "files": [
      "tb/bank/llc_bank_tb_pkg.sv",
      "tb/bank/llc_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=rows",
      "+test=inject",
      "+test=reset",
      "+test=faults +sram_fault_seed=1",
      "+test=faults +sram_fault_seed=2",
      "+test=faults +sram_fault_seed=3 +sram_fault_scope=u_lane2",
      "+test=faults +sram_fault_seed=4 +sram_fault_scope=u_lane1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llc_tb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_bank/config.mk",
    "sdc": [
      "constraints/llc_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
