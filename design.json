{
  "top": "rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_fifo.sv",
    "rtl/rpe_mbist_collar.sv",
    "rtl/rpe_sram_256x128.sv",
    "rtl/rpe_sram_256x64.sv",
    "rtl/rpe_sram_2048x39.sv",
    "rtl/rpe_staging.sv",
    "rtl/rpe_intake.sv",
    "rtl/rpe_lookup_compare.sv",
    "rtl/rpe_lookup.sv",
    "rtl/rpe_split.sv",
    "rtl/rpe_translate.sv",
    "rtl/rpe_write.sv",
    "rtl/rpe_complete.sv",
    "rtl/rpe_regs.sv",
    "rtl/rpe_command.sv",
    "rtl/rpe_mbist.sv",
    "rtl/rpe_tap.sv",
    "rtl/rpe.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "tb/rpe_tb_pkg.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=pipeline",
      "+test=reorder",
      "+test=anon",
      "+test=errors",
      "+test=resets",
      "+test=mbist_traffic +sram_fault=u_desc3.u_ram +sram_fault_address=200 +sram_fault_bit=100 +sram_fault_value=0 +sram_fault_cycles=28000",
      "+test=sequence",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_placed_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NPEngine: Ultrahigh-Speed Hardware-Based TCP/IP Processing Engine"
    ]
  }
}
