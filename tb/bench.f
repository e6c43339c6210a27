rtl/debayer_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/clip_counter.sv
rtl/tie_cell.sv
rtl/register_file.sv
rtl/frame_control.sv
rtl/line_window.sv
rtl/demosaic.sv
rtl/moire_detector.sv
rtl/color_convert.sv
rtl/luma_pyramid.sv
rtl/channel_delay.sv
rtl/reconstruction.sv
rtl/debayer_engine.sv
tb/models/sky130_fd_sc_hd__sdlclkp_2.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/debayer_tb_if.sv
tb/debayer_tb_pkg.sv
tb/debayer_tb_bench.sv
tb/debayer_tb_runs.sv
tb/debayer_engine_tb.sv
