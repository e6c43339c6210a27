# Routed timing at one corner and mode with a given set of extraction rules

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set label $::env(RULES_LABEL)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules_file [file join $::env(RULES_DIR) rules.openrcx.sky130A.$rules.calibre]
set work $::env(WORK)
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
puts "whatif_timing: $corner, mode $mode, $label rules [file tail $rules_file]"

# Read the corner's cells, the SRAMs' typical views and the layout
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $::env(SRAM_VIEWS)/${sram}_TT_1p8V_25C.lib
}
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach sram $srams { read_lef $::env(SRAM_VIEWS)/$sram.lef }
  read_def $::env(DEF)
  puts "whatif_timing: layout $::env(DEF)"
} else {
  read_db $::env(ODB)
  puts "whatif_timing: layout $::env(ODB)"
}

# Extract with the given rules
set spef $work/${label}_$corner.spef
extract_parasitics -ext_model_file $rules_file
write_spef $spef
read_spef $spef

# Read the mode's constraints as sign-off does, with the tree built
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/debayer_engine.sdc

# Apply sign-off's derates whatever the constraints hold: 5% on cells and nets, and 10% on the
# SRAM instances, whose Liberty is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 9} { error "whatif_timing: [llength $macros] SRAM instances of 9" }
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Read a figure from a report, and stop if the report does not hold it
proc report_figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> figure]} {
    error "whatif_timing: '$command' printed no figure: $text"
  }
  return $figure
}

# Take worst slack and total negative slack for setup and hold
set result [dict create corner $corner mode $mode rules $label]
foreach {check path} {setup max hold min} {
  dict set result ${check}_ws [report_figure "report_worst_slack -$path -digits 4" {worst slack \S+ (-?[0-9.]+)}]
  dict set result ${check}_tns [report_figure "report_tns -$path -digits 4" {tns \S+ (-?[0-9.]+)}]
}

# Name the worst ends, for the log
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Count slew and capacitance misses, and take the least margin of each
with_output_to_variable text {report_check_types -max_slew -max_capacitance -digits 4}
foreach {check heading} {slew {max slew} capacitance {max capacitance}} {
  set at [string first $heading\n $text]
  if {$at < 0} { error "whatif_timing: report_check_types printed no $heading section" }
  if {![regexp {\n\S+\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} [string range $text $at end] -> margin]} {
    error "whatif_timing: no $heading row"
  }
  dict set result ${check}_margin $margin
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
foreach {check heading} {slew {max slew} capacitance {max capacitance}} {
  set misses 0
  set at [string first $heading\n $text]
  if {$at >= 0} {
    set section [string range $text $at end]
    set next [string first "\nmax " $section 1]
    if {$next > 0} { set section [string range $section 0 $next] }
    set misses [regexp -all {\(VIOLATED\)} $section]
  }
  dict set result ${check}_misses $misses
  if {($misses > 0) != ([dict get $result ${check}_margin] < 0)} {
    error "whatif_timing: $misses $check misses with a least margin of [dict get $result ${check}_margin]"
  }
}

# Pixel clock arrival at every sink: registers, latches and SRAM clock pins, late with derates
set sinks [all_registers -clock pix_clk -clock_pins]
set macro_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[regexp {/clk[01]$} [get_full_name $pin]]} { lappend macro_pins $pin }
  }
}
if {[llength $macro_pins] != 18} { error "whatif_timing: [llength $macro_pins] SRAM clock pins of 18" }
lappend sinks {*}$macro_pins
set arrivals [dict create]
foreach pin $sinks {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set values [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
dict set result sinks [dict size $arrivals]
dict set result insertion [format %.4f $latest]
dict set result skew [format %.4f [expr {$latest - $earliest}]]

# Print the figures and keep them for the table
dict for {key value} $result {
  puts "whatif_timing: $key $value"
}
set file [open $work/${label}_${corner}_$mode.result w]
puts $file $result
close $file
