{
  "top": "debayer_engine",
  "files": [
    "build/eco_metal/src/rtl/debayer_pkg.sv",
    "build/eco_metal/src/rtl/sync_cell.sv",
    "build/eco_metal/src/rtl/reset_sync.sv",
    "build/eco_metal/src/rtl/clock_gate.sv",
    "build/eco_metal/src/rtl/sram_512x32.sv",
    "build/eco_metal/src/rtl/sram_256x32.sv",
    "build/eco_metal/src/rtl/clip_counter.sv",
    "build/eco_metal/src/rtl/tie_cell.sv",
    "build/eco_metal/src/rtl/register_file.sv",
    "build/eco_metal/src/rtl/frame_control.sv",
    "build/eco_metal/src/rtl/line_window.sv",
    "build/eco_metal/src/rtl/demosaic.sv",
    "build/eco_metal/src/rtl/moire_detector.sv",
    "build/eco_metal/src/rtl/color_convert.sv",
    "build/eco_metal/src/rtl/luma_pyramid.sv",
    "build/eco_metal/src/rtl/channel_delay.sv",
    "build/eco_metal/src/rtl/reconstruction.sv",
    "build/eco_metal/src/rtl/debayer_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "debayer_engine_tb",
    "files": [
      "build/eco_metal/src/tb/debayer_tb_if.sv",
      "build/eco_metal/src/tb/debayer_tb_pkg.sv",
      "build/eco_metal/src/tb/debayer_tb_bench.sv",
      "build/eco_metal/src/tb/debayer_tb_runs.sv",
      "build/eco_metal/src/tb/debayer_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=frame_edges",
      "+test=input_errors",
      "+test=pixel_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=bands_unity",
      "+test=mask_random",
      "+test=tall",
      "+test=clip",
      "+test=clip_modes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco_metal/src/model/debayer_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/debayer_engine.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
