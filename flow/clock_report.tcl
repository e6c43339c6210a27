# Pixel clock tree on the routed layout

set corner $::env(CORNER)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
# The kit's Liberty and extraction rules, or those of another kit copy (CELL_LIB_DIR, RULES_DIR)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {[info exists ::env(CELL_LIB_DIR)]} { set lib_dir $::env(CELL_LIB_DIR) }
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
if {[info exists ::env(RULES_DIR)]} { set rules_dir $::env(RULES_DIR) }
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(PROJECT_DIR)/build/flow/kit/*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/debayer_engine.sdc

# Extract with the kit's rules for the corner
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
set spef [file join [file dirname [file dirname $::env(ODB)]] clock_report_$corner.spef]
write_spef $spef
read_spef $spef
puts "clock_report: pixel clock at $corner, $rules RC from [file tail $rules_dir], late arrivals with derates"

# Arrival and slew at every sink: registers, latches and SRAM clock pins
set sinks [all_registers -clock pix_clk -clock_pins]
set macro_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[regexp {/clk[01]$} [get_full_name $pin]]} { lappend macro_pins $pin }
  }
}
set arrivals {}
set seen {}
foreach pin [concat $sinks $macro_pins] {
  if {[dict exists $seen [get_full_name $pin]]} continue
  dict set seen [get_full_name $pin] 1
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $macro_pins] != 18} {
  error "clock_report: [llength $macro_pins] SRAM clock pins of 18"
}
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
puts [format "clock_report: %d sinks, insertion %.3f ns, earliest %.3f ns, mean %.3f ns, skew %.3f ns" \
  [llength $arrivals] $latest $earliest [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$latest - $earliest}]]
set slews [lmap pin $sinks { get_property $pin slew_max_rise }]
puts [format "clock_report: register and SRAM clock pins, largest slew %.1f ps" [expr {1000.0 * [tcl::mathfunc::max {*}$slews]}]]
foreach pin $macro_pins {
  puts [format "clock_report: %-50s arrival %.3f ns, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [expr {1000.0 * [get_property $pin slew_max_rise]}]]
}

# Judge the targets at the slow corner: 3.5 ns of insertion delay and 0.6 ns of skew
if {$corner eq "ss_100C_1v60"} {
  set skew [expr {$latest - $earliest}]
  set pending_row ""
  set pending_file [file join $::env(PROJECT_DIR) signoff pending]
  if {[file exists $pending_file]} {
    set pending [open $pending_file]
    foreach line [split [read $pending] "\n"] {
      if {[lindex [split [string trim $line]] 0] eq "insertion_delay"} { set pending_row [string trim $line] }
    }
    close $pending
  }
  if {$skew > 0.6} {
    puts [format "clock_report: FAIL skew %.3f ns over 0.6 ns" $skew]
    exit 1
  }
  if {$latest <= 3.5} {
    puts [format "clock_report: pass insertion %.3f ns, skew %.3f ns" $latest $skew]
  } elseif {$pending_row ne ""} {
    puts [format "clock_report: UNMET insertion %.3f ns over 3.5 ns, accepted only because signoff/pending lists it: %s" $latest $pending_row]
  } else {
    puts [format "clock_report: FAIL insertion %.3f ns over 3.5 ns" $latest]
    exit 1
  }
}
