# Layout picture

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
}
read_def $::env(DEF)

# Draw cells, SRAMs and pins without the grid
set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PNG)
