{
  "top": "llc_slice",
  "files": [
    "build/ring_age/src/rtl/llc_pkg.sv",
    "build/ring_age/src/rtl/llc_bch_encoder.sv",
    "build/ring_age/src/rtl/llc_bch_decoder.sv",
    "build/ring_age/src/rtl/llc_sram_256x128.sv",
    "build/ring_age/src/rtl/llc_sram_256x32.sv",
    "build/ring_age/src/rtl/llc_bank.sv",
    "build/ring_age/src/rtl/llc_reset_sync.sv",
    "build/ring_age/src/rtl/llc_clock_gate.sv",
    "build/ring_age/src/rtl/llc_clock_divider.sv",
    "build/ring_age/src/rtl/llc_ring_buffer.sv",
    "build/ring_age/src/rtl/llc_ring_stop.sv",
    "build/ring_age/src/rtl/llc_tag_ecc_encoder.sv",
    "build/ring_age/src/rtl/llc_tag_ecc_decoder.sv",
    "build/ring_age/src/rtl/llc_plru.sv",
    "build/ring_age/src/rtl/llc_directory.sv",
    "build/ring_age/src/rtl/llc_mfq.sv",
    "build/ring_age/src/rtl/llc_sram_128x64.sv",
    "build/ring_age/src/rtl/llc_sram_64x64_2p.sv",
    "build/ring_age/src/rtl/llc_tag_pipe.sv",
    "build/ring_age/src/rtl/llc_spine.sv",
    "build/ring_age/src/rtl/llc_regs_axi.sv",
    "build/ring_age/src/rtl/llc_regs.sv",
    "build/ring_age/src/rtl/llc_slice.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_tb",
    "files": [
      "build/ring_age/src/tb/llc_tb_pkg.sv",
      "build/ring_age/src/tb/llc_tb_model.sv",
      "build/ring_age/src/tb/llc_tb_agents.sv",
      "build/ring_age/src/tb/llc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=ring_age"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llc_tb_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "llc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_slice/config.mk",
    "sdc": [
      "constraints/llc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ring_wait_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
