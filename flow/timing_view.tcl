# Timing view of the routed block at one corner

set corner $::env(CORNER)
set views $::env(VIEWS)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
puts "timing_view: $corner with $rules RC"

# Read this corner's cells and the SRAMs' typical views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(ODB)

# Extract with the kit's rules for the corner
set spef $views/debayer_engine_$corner.spef
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $spef
read_spef $spef
report_parasitic_annotation

# Drive only the data inputs. write_timing_model counts a driving cell on a clock port into every
# arc of the model, and the top adds its own clock driver.
rename set_driving_cell constraint_set_driving_cell
proc set_driving_cell {args} {
  set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] ni $data_inputs} continue
    set port
  }]
  constraint_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

# Read the functional constraints with the tree built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/debayer_engine.sdc

# Keep the constraints as the model saw them, and stop if a clock port still has a driver
set model_sdc $views/work/model_$corner.sdc
write_sdc $model_sdc
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set file [open $model_sdc]
set driven 0
foreach line [split [read $file] \n] {
  if {![string match set_driving_cell* $line]} continue
  incr driven
  foreach port $clock_ports {
    if {[string first "\[get_ports {$port}\]" $line] >= 0} {
      error "timing_view: clock port $port has a driving cell in $model_sdc"
    }
  }
}
close $file
puts "timing_view: $driven inputs driven, clock ports $clock_ports left free"

# Write the model
write_timing_model -library_name debayer_engine_$corner $views/debayer_engine_$corner.lib
puts "timing_view: wrote debayer_engine_$corner.lib and debayer_engine_$corner.spef"
