{
  "top": "pvb_bank",
  "files": [
    "rtl/pvb_pkg.sv",
    "rtl/pvb_icg.sv",
    "rtl/pvb_sram_256x128.sv",
    "rtl/pvb_sram_256x32.sv",
    "rtl/pvb_bank_mem.sv",
    "rtl/pvb_bank_accum.sv",
    "rtl/pvb_bank_norm.sv",
    "rtl/pvb_bank_devox.sv",
    "rtl/pvb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pvb_tb",
    "files": [
      "rtl/pvb_sync.sv",
      "rtl/pvb_cdc.sv",
      "rtl/pvb_ahb_regs.sv",
      "rtl/pvb_point_in.sv",
      "rtl/pvb_xbar.sv",
      "rtl/pvb_reduce.sv",
      "rtl/pvb_feat_out.sv",
      "rtl/pvb_grid_out.sv",
      "rtl/pvb_grid_in.sv",
      "rtl/pvb_ctrl.sv",
      "rtl/pvb.sv",
      "tb/pvb_tb_pkg.sv",
      "tb/pvb_stream_source.sv",
      "tb/pvb_stream_sink.sv",
      "tb/pvb_port_checks.sv",
      "tb/pvb_tb.sv"
    ],
    "instance": "dut.u_bank0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/bank.mk",
    "sdc": [
      "constraints/pvb_bank_func.sdc",
      "constraints/pvb_bank_shift.sdc"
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
