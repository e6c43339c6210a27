# Synthesis with gatesyn

set out $::env(SYNTH_DIR)
set cells_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Read the slow corner, cells first so that they set the units. CELL_LIB can name another copy of
# the cells' Liberty, such as the updated kit's for the kit-update ECO.
set cells_liberty $cells_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {[info exists ::env(CELL_LIB)]} { set cells_liberty $::env(CELL_LIB) }
read_liberty $cells_liberty
foreach sram $srams {
  read_liberty $sram_lib/lib/${sram}_TT_1p8V_25C.lib
}

# Read the layers and sites for the wire estimate
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach sram $srams {
  read_lef $sram_lib/lef/$sram.lef
}

# Bar the platform's cells, and flops with an enable pin, whose scan twin is slow
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1]

# Keep every register of the source, as the sign-off's RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Aim 1.04 ns inside the sign-off uncertainty and at twice its late derate. Placed timing with scan
# flops read about 1 ns worse than the synthesis estimate, mostly on adders built as ripple chains.
set_clock_uncertainty -setup 1.4 [all_clocks]
set_timing_derate -late 1.10 -cell_delay

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Synthesize, with the stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cell_usage.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist $out/$::env(DESIGN_NAME).v

# Count cells, buffers and ties apart
set counts [dict create logic 0 register 0 buffer 0 inverter 0 tie 0 clock_gate 0 macro 0]
set area [dict create logic 0.0 register 0.0 buffer 0.0 inverter 0.0 tie 0.0 clock_gate 0.0 macro 0.0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro] || $ref in $srams} {
    set kind macro
  } elseif {[string match *__conb_* $ref]} {
    set kind tie
  } elseif {[string match *dlclkp* $ref]} {
    set kind clock_gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[regexp {__(s?e?df|dl)} $ref]} {
    set kind register
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
}
set report [open $out/cell_count.txt w]
set total 0
set total_area 0.0
puts $report [format "%-12s %8s %12s" kind cells area_um2]
foreach kind [dict keys $counts] {
  puts $report [format "%-12s %8d %12.1f" $kind [dict get $counts $kind] [dict get $area $kind]]
  incr total [dict get $counts $kind]
  if {$kind ne "macro"} { set total_area [expr {$total_area + [dict get $area $kind]}] }
}
puts $report [format "%-12s %8d %12.1f" "all" $total $total_area]
puts $report [format "%-12s %8d" "no_buf_tie" [expr {$total - [dict get $counts buffer] - [dict get $counts tie]}]]
close $report
set report [open $out/cell_count.txt]
puts [read $report]
close $report
