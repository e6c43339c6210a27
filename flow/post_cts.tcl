# Timing with the clock tree

# Give the pixel clock's trunk and branches, the nets that reach no register or SRAM, double width and
# spacing on met3 and met4, for less resistance and less coupling over their length
set block [ord::get_db_block]
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk 0
set nets [list [[$block findBTerm pix_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv|bufinv|sdlclkp)_\d+$} [[$inst getMaster] getName]]} {
      set leaf 1
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "post_cts: $trunk pixel clock nets without registers take the trunk rule"

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(DEBAYER_SDC)
estimate_parasitics -placement

# Bring the early branches of the pixel clock to the latest, then read the constraints once more,
# since the delay cells move the mean arrival that the port budgets count from
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(DEBAYER_SDC)
estimate_parasitics -placement

# Late arrival of a clock at one pin, at the slow corner
proc clock_arrival {pin {clock pix_clk}} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_full_name $pin]]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { return $late }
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
set seen {}
foreach pin [concat $sinks $macro_pins] {
  if {[dict exists $seen [get_full_name $pin]]} continue
  dict set seen [get_full_name $pin] 1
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

# Delay the APB clock's root until its registers are clocked with the register file's pixel-domain
# registers. Mode shift times both clocks in phase, so the crossings between them would otherwise
# miss hold by the difference.
proc mean_arrival {pins clock} {
  set arrivals [lmap pin $pins { clock_arrival $pin $clock }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set apb_sinks [all_registers -clock apb_clk -clock_pins]
set apb_mean [mean_arrival $apb_sinks apb_clk]
set exchange_sinks [lmap pin $sinks { expr {[string match u_register_file.* [get_full_name $pin]] ? $pin : [continue]} }]
set target [mean_arrival $exchange_sinks pix_clk]
set apb_port [get_ports apb_pclk]
set apb_box [[lindex [[[ord::get_db_block] findBTerm apb_pclk] getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set apb_location [list [expr {[$apb_box xMin] / double($dbu)}] [expr {[$apb_box yMax] / double($dbu)}]]
set delays 0
while {$apb_mean < $target - 0.1 && $delays < 24} {
  set root_net [get_nets -of_objects $apb_port]
  set cell [expr {$target - $apb_mean > 1.2 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
  insert_buffer -net $root_net -buffer_cell $cell \
    -buffer_name apb_clock_delay_cell -net_name apb_clock_delay -location [list [lindex $apb_location 0] [expr {[lindex $apb_location 1] + 10.0}]]
  incr delays
  estimate_parasitics -placement
  set apb_mean [mean_arrival $apb_sinks apb_clk]
}
detailed_placement
estimate_parasitics -placement
set apb_mean [mean_arrival $apb_sinks apb_clk]
puts [format "post_cts: %d delay cells at the APB clock root, mean arrival %.3f ns against %.3f ns of the register file's pixel-domain registers" $delays $apb_mean $target]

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

# Spare flops near a leaf of their domain's tree, and the register file's spares within reach
source [file join [file dirname [file normalize [info script]]] spare_access.tcl]
spare_check_places
