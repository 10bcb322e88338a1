{
  "top": "pvb",
  "files": [
    "rtl/pvb_pkg.sv",
    "rtl/pvb_sync.sv",
    "rtl/pvb_icg.sv",
    "rtl/pvb_sram_256x128.sv",
    "rtl/pvb_sram_256x32.sv",
    "rtl/pvb_bank_mem.sv",
    "rtl/pvb_bank_accum.sv",
    "rtl/pvb_bank_norm.sv",
    "rtl/pvb_bank_devox.sv",
    "rtl/pvb_bank.sv",
    "rtl/pvb_cdc.sv",
    "rtl/pvb_ahb_regs.sv",
    "rtl/pvb_point_in.sv",
    "rtl/pvb_xbar.sv",
    "rtl/pvb_reduce.sv",
    "rtl/pvb_feat_out.sv",
    "rtl/pvb_grid_out.sv",
    "rtl/pvb_grid_in.sv",
    "rtl/pvb_ctrl.sv",
    "rtl/pvb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "pvb_tb",
    "files": [
      "tb/pvb_tb_pkg.sv",
      "tb/pvb_stream_source.sv",
      "tb/pvb_stream_sink.sv",
      "tb/pvb_port_checks.sv",
      "tb/pvb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=voxel",
      "+test=ports",
      "+test=devox",
      "+test=uniform",
      "+test=ahb",
      "+test=reset_traffic",
      "+test=reset_handshake",
      "+test=reset_both +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pvb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "pvb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/pvb_func.sdc",
      "constraints/pvb_shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
