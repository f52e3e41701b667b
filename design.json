{
  "top": "stc",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_1p_256x64.v",
    "rtl/sram_2p_256x32.v",
    "rtl/cfg_if.v",
    "rtl/regs.v",
    "rtl/sched.v",
    "rtl/chip_buf.v",
    "rtl/code_fifo.v",
    "rtl/despread.v",
    "rtl/sym_out.v",
    "rtl/cordic_iteration.v",
    "rtl/prefix_adder.v",
    "rtl/prefix_black.v",
    "rtl/prefix_grey.v",
    "rtl/cordic.v",
    "rtl/cordic_gain.v",
    "rtl/recip.v",
    "rtl/rot.v",
    "rtl/complex_multiply.v",
    "rtl/cmac.v",
    "rtl/bank_ports.v",
    "rtl/lane.v",
    "rtl/stc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.234,
      "target_ns": 7.234
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stc_tb",
    "files": [
      "tb/stc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=strobe",
      "+test=underrun",
      "+test=rewrite",
      "+test=reinit",
      "+test=halt",
      "+test=overflow",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=corners",
      "+test=debt +then=initdiag"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stc_model.c",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/stc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}