# Timing with the trial tree

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(DEBAYER_SDC)
estimate_parasitics -placement

# Late arrival of the pixel clock at one pin, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_full_name $pin]]
  if {[regexp {\(pix_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
  return {}
}

# Every sink of the pixel clock: register and latch clock pins, and the SRAM clock pins
set sinks [all_registers -clock pix_clk -clock_pins]
set macro_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[regexp {/clk[01]$} [get_full_name $pin]]} { lappend macro_pins $pin }
  }
}

# Latency of each sink
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]
set latencies {}
set missing 0
foreach pin [concat $sinks $macro_pins] {
  set late [clock_arrival $pin]
  if {$late eq ""} { incr missing; continue }
  lappend latencies $late
}
if {$missing || [llength $macro_pins] != 18} {
  error "post_cts: $missing sinks without a pixel clock arrival, [llength $macro_pins] SRAM clock pins of 18"
}
set latest [tcl::mathfunc::max {*}$latencies]
set earliest [tcl::mathfunc::min {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts $report "pix_clk at ss, late arrivals with derates, over [llength $latencies] sinks ($missing without an arrival)"
puts $report [format "insertion_delay_ns %.3f" $latest]
puts $report [format "earliest_ns %.3f" $earliest]
puts $report [format "mean_ns %.3f" $mean]
puts $report [format "skew_ns %.3f" [expr {$latest - $earliest}]]
puts $report "SRAM clock pins"
foreach pin $macro_pins {
  puts $report [format "  %-60s %.3f" [get_full_name $pin] [clock_arrival $pin]]
}
close $report
set report [open $::env(REPORTS_DIR)/clock_tree.rpt]
puts [read $report]
close $report

report_clock_skew -clock pix_clk -corner slow

# Repair setup and hold against the tree, then legalize
puts "post_cts: before repair"
report_wns
report_tns
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts "post_cts: after repair"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
