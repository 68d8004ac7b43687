{
  "top": "ah_transform",
  "files": [
    "rtl/ah_clock_gate.sv",
    "rtl/ah_sync.sv",
    "rtl/ah_reset_sync.sv",
    "rtl/ah_sram_256x64.sv",
    "rtl/ah_round_robin.sv",
    "rtl/ah_input_stage.sv",
    "rtl/ah_parser.sv",
    "rtl/ah_mask_align.sv",
    "rtl/ah_copy_buffer.sv",
    "rtl/ah_packet_buffer.sv",
    "rtl/ah_key_store.sv",
    "rtl/ah_dispatch.sv",
    "rtl/ah_sbox.sv",
    "rtl/ah_mix_columns.sv",
    "rtl/ah_key_expand.sv",
    "rtl/ah_icv_engine.sv",
    "rtl/ah_splice.sv",
    "rtl/ah_reg_port.sv",
    "rtl/ah_reg_cdc.sv",
    "rtl/ah_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.09,
      "target_ns": 7.09
    },
    {
      "port": "ctrl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ah_transform_tb",
    "files": [
      "tb/ah_ref_model_pkg.sv",
      "tb/ah_transform_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=model",
      "+test=egress +seed=11",
      "+test=ingress +seed=12",
      "+test=registers +seed=13",
      "+test=reset_core +seed=14",
      "+test=reset_ctrl +seed=15",
      "+test=reset_both +seed=16",
      "+test=workload +seed=17",
      "+test=long_short +seed=18",
      "+test=short +seed=19",
      "+test=capacity +seed=20",
      "+test=queue +seed=21"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ah_ref_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ah_transform.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 4302",
      "RFC 3566",
      "FIPS-197"
    ]
  }
}