# Timing view of the routed block at one corner

set corner $::env(CORNER)
set views $::env(VIEWS)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set cell_library $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
set rules_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
puts "timing_view: $corner cells from $cell_library"
puts "timing_view: $corner $rules RC from $rules_file"

# Read this corner's cells and the SRAMs' typical views
read_liberty $cell_library
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(SRAM_VIEWS)/${sram}_TT_1p8V_25C.lib
}
read_db $::env(ODB)

# Extract with the database's rules for the corner
set spef $views/debayer_engine_$corner.spef
extract_parasitics -ext_model_file $rules_file
write_spef $spef
read_spef $spef

# Stop on a driver that has loads but no parasitics. Unconnected outputs (unused SRAM data bits,
# carry outputs, spare tie cells) are listed too, and are no fault.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "timing_view: cannot find unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    error "timing_view: $name drives loads with no parasitics in $spef"
  }
  incr unloaded
}
puts "timing_view: every loaded net annotated, $unloaded unloaded drivers without parasitics"

# Drop the driving cells from the constraints. write_timing_model counts a driving cell into every
# arc of the model, the clock port's too, and the top puts its own drivers in front of the ports.
set file [open $::env(PROJECT_DIR)/constraints/debayer_engine.sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\y} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "timing_view: set_driving_cell continues over several lines, which this filter cannot drop"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
file mkdir $views/work
set model_source $views/work/constraints_$corner.sdc
set file [open $model_source w]
puts $file [join $kept \n]
close $file
puts "timing_view: dropped $dropped set_driving_cell lines"

# Read the functional constraints with the tree built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $model_source

# Keep the constraints as the model saw them, and stop if a driving cell is left
set model_sdc $views/work/model_$corner.sdc
write_sdc $model_sdc
set file [open $model_sdc]
set driven [regexp -all -line {^\s*set_driving_cell\y} [read $file]]
close $file
if {$driven} {
  error "timing_view: $model_sdc still sets $driven driving cells"
}
puts "timing_view: constraints without driving cells in [file tail $model_sdc]"

# Write the model
write_timing_model -library_name debayer_engine_$corner $views/debayer_engine_$corner.lib
puts "timing_view: wrote debayer_engine_$corner.lib and debayer_engine_$corner.spef"
