{
  "top": "lzjh_partition",
  "files": [
    "rtl/lzjh_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/lzjh_lookahead.sv",
    "rtl/lzjh_trie_search.sv",
    "rtl/lzjh_match_extend.sv",
    "rtl/lzjh_packer.sv",
    "rtl/lzjh_lane.sv",
    "rtl/lzjh_slot.sv",
    "rtl/lzjh_shadow.sv",
    "rtl/lzjh_binding.sv",
    "rtl/lzjh_egress_arbiter.sv",
    "rtl/lzjh_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lzjh_partition_tb",
    "files": [
      "tb/lzjh_encoder.sv",
      "tb/lzjh_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=resets",
      "+test=links",
      "+test=traffic",
      "+test=traffic +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lzjh.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
