{
  "top": "uft_group",
  "files": [
    "build/eco/src/rtl/uft_pkg.sv",
    "build/eco/src/rtl/uft_clock_gate.sv",
    "build/eco/src/rtl/uft_sram_256x128.sv",
    "build/eco/src/rtl/uft_ecc_encode.sv",
    "build/eco/src/rtl/uft_ecc_decode.sv",
    "build/eco/src/rtl/uft_bank_pair.sv",
    "build/eco/src/rtl/uft_hit_select.sv",
    "build/eco/src/rtl/uft_issue.sv",
    "build/eco/src/rtl/uft_maint.sv",
    "build/eco/src/rtl/uft_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "uft_tb",
    "files": [
      "rtl/uft_sync.sv",
      "rtl/uft_reset_sync.sv",
      "rtl/uft_sram_256x64.sv",
      "rtl/uft_hash.sv",
      "rtl/uft_dispatch.sv",
      "rtl/uft_merge.sv",
      "rtl/uft_result.sv",
      "rtl/uft_learn.sv",
      "rtl/uft_ahb.sv",
      "rtl/uft_command.sv",
      "rtl/uft_top.sv",
      "build/eco/src/tb/uft_tb_pkg.sv",
      "build/eco/src/tb/uft_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_group0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/uft_group_func.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/uft_model.py",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
