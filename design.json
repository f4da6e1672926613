{
  "top": "udcc",
  "files": [
    "rtl/udcc_bilinear.sv",
    "rtl/udcc_booth_multiplier.sv",
    "rtl/udcc_clock_gate.sv",
    "rtl/udcc_compressor_tree.sv",
    "rtl/udcc_correction.sv",
    "rtl/udcc_degamma.sv",
    "rtl/udcc_frame_control.sv",
    "rtl/udcc_gain_fetch.sv",
    "rtl/udcc_gain_update.sv",
    "rtl/udcc_map_access.sv",
    "rtl/udcc_pixel_path.sv",
    "rtl/udcc_reg_bridge.sv",
    "rtl/udcc_reg_responder.sv",
    "rtl/udcc_regamma.sv",
    "rtl/udcc_registers.sv",
    "rtl/udcc_reset_sync.sv",
    "rtl/udcc_sram_512x32.sv",
    "rtl/udcc_stream_input.sv",
    "rtl/udcc_stream_output.sv",
    "rtl/udcc_stress.sv",
    "rtl/udcc_sync.sv",
    "rtl/udcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "udcc_tb",
    "files": [
      "tb/udcc_tb_pkg.sv",
      "tb/udcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=passthrough +seed=2",
      "+test=unit_gain +seed=3",
      "+test=correction +seed=1",
      "+test=window_origin +seed=1",
      "+test=commit +seed=1",
      "+test=stress +seed=1",
      "+test=gain_accuracy +seed=1",
      "+test=registers +seed=6",
      "+test=pixel_reset +seed=4",
      "+test=register_reset +seed=5",
      "+test=frame_start +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/udcc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/udcc/setup.tcl",
    "sdc": [
      "constraints/udcc_func.sdc"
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
