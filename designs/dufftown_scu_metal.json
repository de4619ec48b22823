{
  "top": "dufftown_scu",
  "files": [
    "build/metal/rtl/scu_sync.sv",
    "build/metal/rtl/scu_reset_sync.sv",
    "build/metal/rtl/scu_clock_gate.sv",
    "build/metal/rtl/scu_sram_256x32.sv",
    "build/metal/rtl/scu_sram_512x32.sv",
    "build/metal/rtl/scu_saturating_counter.sv",
    "build/metal/rtl/scu_ahb_regs.sv",
    "build/metal/rtl/scu_capture_ctrl.sv",
    "build/metal/rtl/scu_qualifier.sv",
    "build/metal/rtl/scu_marker.sv",
    "build/metal/rtl/scu_mtf_window.sv",
    "build/metal/rtl/scu_dictionary.sv",
    "build/metal/rtl/scu_coder_lane.sv",
    "build/metal/rtl/scu_record_packer.sv",
    "build/metal/rtl/scu_link_output.sv",
    "build/metal/rtl/scu_staging.sv",
    "build/metal/rtl/dufftown_scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cap_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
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
      "build/metal/tb/scu_tb_pkg.sv",
      "build/metal/tb/scu_tb.sv"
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
      "+test=protocol +seed=3",
      "+test=triggered"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/model/scu_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
