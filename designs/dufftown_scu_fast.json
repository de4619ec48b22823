{
  "top": "dufftown_scu",
  "files": [
    "rtl/scu_sync.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_sram_256x32.sv",
    "rtl/scu_sram_512x32.sv",
    "rtl/scu_saturating_counter.sv",
    "rtl/scu_ahb_regs.sv",
    "rtl/scu_capture_ctrl.sv",
    "rtl/scu_qualifier.sv",
    "rtl/scu_marker.sv",
    "rtl/scu_mtf_window.sv",
    "rtl/scu_dictionary.sv",
    "rtl/scu_coder_lane.sv",
    "rtl/scu_record_packer.sv",
    "rtl/scu_link_output.sv",
    "rtl/scu_staging.sv",
    "rtl/dufftown_scu.sv"
  ],
  "inc": [],
  "defines": [
    "SCU_FAST"
  ],
  "clocks": [
    {
      "port": "cap_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "cap_rst_n",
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
    "top": "scu_tb",
    "files": [
      "tb/scu_tb_pkg.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=runs",
      "+test=markers",
      "+test=overflow",
      "+test=word_ends",
      "+test=captures",
      "+test=capture_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=workload",
      "+test=traffic +seed=2",
      "+test=protocol +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scu_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/fast/config.mk",
    "sdc": [
      "constraints/fast/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
