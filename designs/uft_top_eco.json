{
  "top": "uft_top",
  "files": [
    "build/eco/src/rtl/uft_pkg.sv",
    "build/eco/src/rtl/uft_sync.sv",
    "build/eco/src/rtl/uft_reset_sync.sv",
    "build/eco/src/rtl/uft_clock_gate.sv",
    "build/eco/src/rtl/uft_sram_256x128.sv",
    "build/eco/src/rtl/uft_sram_256x64.sv",
    "build/eco/src/rtl/uft_ecc_encode.sv",
    "build/eco/src/rtl/uft_ecc_decode.sv",
    "build/eco/src/rtl/uft_bank_pair.sv",
    "build/eco/src/rtl/uft_hit_select.sv",
    "build/eco/src/rtl/uft_issue.sv",
    "build/eco/src/rtl/uft_maint.sv",
    "build/eco/src/rtl/uft_group.sv",
    "build/eco/src/rtl/uft_hash.sv",
    "build/eco/src/rtl/uft_dispatch.sv",
    "build/eco/src/rtl/uft_merge.sv",
    "build/eco/src/rtl/uft_result.sv",
    "build/eco/src/rtl/uft_learn.sv",
    "build/eco/src/rtl/uft_ahb.sv",
    "build/eco/src/rtl/uft_command.sv",
    "build/eco/src/rtl/uft_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "uft_tb",
    "files": [
      "build/eco/src/tb/uft_tb_pkg.sv",
      "build/eco/src/tb/uft_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=handshake",
      "+test=aging",
      "+test=entries",
      "+test=flood",
      "+test=learn",
      "+test=registers",
      "+test=write_if",
      "+test=age_copies"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40
  },
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/macros/fakeram_256x64.sv"
    },
    {
      "name": "uft_group",
      "model": "build/eco/src/rtl/uft_group.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/uft_top_func.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/uft_model.py",
  "goal": {
    "figure": "bench_lookup_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
