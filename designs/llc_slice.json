{
  "top": "llc_slice",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/llc_bch_encoder.sv",
    "rtl/llc_bch_decoder.sv",
    "rtl/llc_sram_256x128.sv",
    "rtl/llc_sram_256x32.sv",
    "rtl/llc_bank.sv",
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
    "rtl/llc_slice.sv"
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
      "build/tb_src/tb/llc_tb_pkg.sv",
      "build/tb_src/tb/llc_tb_model.sv",
      "build/tb_src/tb/llc_tb_agents.sv",
      "build/tb_src/tb/llc_tb.sv"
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
    "figure": "bench_read_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
