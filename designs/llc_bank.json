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
    "top": "llc_tb",
    "files": [
      "rtl/llc_reset_sync.sv",
      "rtl/llc_clock_gate.sv",
      "rtl/llc_clock_divider.sv",
      "rtl/llc_ring_buffer.sv",
      "rtl/llc_ring_stop.sv",
      "rtl/llc_tag_ecc_encoder.sv",
      "rtl/llc_tag_ecc_decoder.sv",
      "rtl/llc_plru.sv",
      "rtl/llc_directory.sv",
      "rtl/llc_mfq.sv",
      "rtl/llc_sram_128x64.sv",
      "rtl/llc_sram_64x64_2p.sv",
      "rtl/llc_tag_pipe.sv",
      "rtl/llc_spine.sv",
      "rtl/llc_regs_axi.sv",
      "rtl/llc_regs.sv",
      "rtl/llc_slice.sv",
      "tb/llc_tb_pkg.sv",
      "tb/llc_tb_model.sv",
      "tb/llc_tb_agents.sv",
      "tb/llc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=misses",
      "+test=coherence",
      "+test=ring",
      "+test=writeback",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=errors",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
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
