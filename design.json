{
  "top": "debayer_engine",
  "files": [
    "rtl/debayer_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clip_counter.sv",
    "rtl/tie_cell.sv",
    "rtl/register_file.sv",
    "rtl/frame_control.sv",
    "rtl/line_window.sv",
    "rtl/demosaic.sv",
    "rtl/moire_detector.sv",
    "rtl/color_convert.sv",
    "rtl/luma_pyramid.sv",
    "rtl/channel_delay.sv",
    "rtl/reconstruction.sv",
    "rtl/debayer_engine.sv"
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
      "tb/debayer_tb_if.sv",
      "tb/debayer_tb_pkg.sv",
      "tb/debayer_tb_bench.sv",
      "tb/debayer_tb_runs.sv",
      "tb/debayer_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/debayer_model.py",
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
