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
    "top": "langholm_cmp_tb",
    "files": [
      "rtl/lzjh_pkg.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_divider.sv",
      "rtl/cmp_channel_lookup.sv",
      "rtl/cmp_counter_bank.sv",
      "rtl/cmp_byte_counters.sv",
      "rtl/cmp_ingress_port.sv",
      "rtl/cmp_ingress.sv",
      "rtl/cmp_egress.sv",
      "rtl/cmp_scheduler.sv",
      "rtl/cmp_context_mover.sv",
      "rtl/cmp_registers.sv",
      "rtl/langholm_cmp.sv",
      "tb/lzjh_encoder.sv",
      "tb/scoreboard.sv",
      "tb/stream_driver.sv",
      "tb/stream_monitor.sv",
      "tb/axi_memory.sv",
      "tb/axil_driver.sv",
      "tb/ingress_stall.sv",
      "tb/egress_queues.sv",
      "tb/langholm_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=directed",
      "+test=tagwrap",
      "+test=flow +ingress_stall +egress_queues",
      "+test=errors",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_bursts +verilator+rand+reset+2 +verilator+seed+11",
      "+test=handover",
      "+test=long_runs",
      "+test=switching +memory=one_port"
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
