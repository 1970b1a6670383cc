{
  "top": "sepiolite_enc",
  "files": [
    "rtl/coder_tables_pkg.sv",
    "rtl/arith_coder.sv",
    "rtl/clock_gate.sv",
    "rtl/code_pack.sv",
    "rtl/col_lift.sv",
    "rtl/lift_pipe.sv",
    "rtl/out_fifo.sv",
    "rtl/pix_rx.sv",
    "rtl/pyr_build.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/row_lift.sv",
    "rtl/sepiolite_enc.sv",
    "rtl/set_dq.sv",
    "rtl/set_engine.sv",
    "rtl/set_lsp.sv",
    "rtl/set_q2.sv",
    "rtl/set_qbig.sv",
    "rtl/set_quad.sv",
    "rtl/set_scan.sv",
    "rtl/set_upper.sv",
    "rtl/set_walker.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_bit.sv",
    "rtl/tie_bit.sv",
    "rtl/xform_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hk_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_sepiolite_enc",
    "files": [
      "tb/models/sky130_fd_sc_hd__conb_1.v",
      "tb/models/sky130_fd_sc_hd__sdlclkp_2.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
      "tb/tb_sepiolite_enc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capped",
      "+test=paced",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=extremes",
      "+test=framing",
      "+test=registers",
      "+test=config +seed=3",
      "+test=core_reset",
      "+test=hk_reset",
      "+test=reset_pulses +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/encoder.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst",
      "doc/address_map.rst"
    ]
  }
}
