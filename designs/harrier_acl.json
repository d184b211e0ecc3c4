{
  "top": "harrier_acl",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_sram_64x256.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_slice_compare.sv",
    "rtl/acl_slice_channel.sv",
    "rtl/acl_slice_meta.sv",
    "rtl/acl_slice_tree.sv",
    "rtl/acl_slice_readback.sv",
    "rtl/acl_slice.sv",
    "rtl/acl_sram_2048x39.sv",
    "rtl/acl_sync.sv",
    "rtl/acl_ecc_encode.sv",
    "rtl/acl_ecc_decode.sv",
    "rtl/acl_reset.sv",
    "rtl/acl_axi_front.sv",
    "rtl/acl_regs.sv",
    "rtl/acl_engine.sv",
    "rtl/acl_ecc_counters.sv",
    "rtl/acl_ctrl.sv",
    "rtl/acl_key_builder.sv",
    "rtl/acl_index.sv",
    "rtl/acl_issue_queue.sv",
    "rtl/acl_dispatch.sv",
    "rtl/acl_merge.sv",
    "rtl/acl_action.sv",
    "rtl/acl_result.sv",
    "rtl/acl_ready.sv",
    "rtl/acl_bus_rank.sv",
    "rtl/harrier_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "aclk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harrier_acl_tb",
    "files": [
      "tb/acl_tb_pkg.sv",
      "tb/harrier_acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=updates",
      "+test=ecc",
      "+test=cases",
      "+test=slice_access",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=init",
      "+test=xprop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "acl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/harrier_acl/config.mk",
    "sdc": [
      "constraints/harrier_acl.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
