{
  "top": "sbm",
  "files": [
    "rtl/sbm_clock_gate.v",
    "rtl/sbm_commit.v",
    "rtl/sbm_ctrl.v",
    "rtl/sbm_eval_array.v",
    "rtl/sbm_eval_lane.v",
    "rtl/sbm_extrap.v",
    "rtl/sbm_gpm_motion.v",
    "rtl/sbm_horizon.v",
    "rtl/sbm_intake.v",
    "rtl/sbm_linebuf.v",
    "rtl/sbm_list_builder.v",
    "rtl/sbm_mv_compress.v",
    "rtl/sbm_mv_decompress.v",
    "rtl/sbm_nbr_fetch.v",
    "rtl/sbm_out_packer.v",
    "rtl/sbm_poc_scale.v",
    "rtl/sbm_regfile.v",
    "rtl/sbm_reset_sync.v",
    "rtl/sbm_skid.v",
    "rtl/sbm_sram_colbank.v",
    "rtl/sbm_sram_horizon.v",
    "rtl/sbm_sram_linebuf.v",
    "rtl/sbm_temporal.v",
    "rtl/sbm_tmv_packer.v",
    "rtl/sbm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbm_tb",
    "files": [
      "tb/sbm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=affine128",
      "+test=directed",
      "+test=random32",
      "+test=random64",
      "+test=random128",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=axil",
      "+test=temporal +case=tiles,enable_late,wide8192,same_parity,p_slice_l1",
      "+test=sbtmvp128"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sbm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sbm_func.sdc",
      "flow/sbm_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu8x8_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266 Versatile video coding"
    ]
  }
}
