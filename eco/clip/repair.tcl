# Repair of the clipped-pixel count's nets

source [file join $::env(PROJECT_DIR) eco common.tcl]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set stage $::env(STAGE)
set repairs $::env(REPAIRS)

# Read the updated cells and the design, and time it on each corner's extraction
eco_read_design $corners $::env(CELL_LIB_DIR)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_constraints $::env(MODE)
eco_route_settings
eco_dont_use

# Keep the weakest buffers out: the patch's long nets then take fewer, faster stages
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
eco_read_parasitics $corners $::env(SPEF_DIR)
eco_report "$stage before"

# Hold every start cell, and every net that joins start cells alone, so that repair stays on the
# change's nets
set block [ord::get_db_block]
set file [open $::env(START_LIST)]
set start_cells {}
foreach name [split [read $file] \n] {
  if {$name ne ""} { dict set start_cells $name 1 }
}
close $file
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set start_only 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} { set start_only 0; break }
  }
  if {!$start_only} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "$stage: [llength $held_cells] start cells and [llength $held_nets] start nets held"
set snapshot [eco_snapshot]
global_route -start_incremental

# Repair slew and load, then setup, by sizing and buffering alone
if {"setup" in $repairs} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_UM)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence size,buffer -skip_last_gasp
}

# Repair hold by sizing and buffering, keeping setup
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -skip_last_gasp
}

# Let the start go again, legalize the new and resized cells with the rest locked, and reroute the
# nets that they touch
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set restored [eco_restore_places $snapshot]
set changed [eco_changed_insts $snapshot]
set start_changed [lmap name [dict keys $changed] { expr {[dict exists $start_cells $name] ? $name : [continue]} }]
if {[llength $start_changed]} { error "$stage: start cells changed: [lrange $start_changed 0 4]" }
set held [eco_legalize $changed]
global_connect
set touched [eco_touched_nets $snapshot]
set destroyed [eco_destroy_wires [dict values $touched]]
global_route -end_incremental
puts "$stage: [dict size $changed] instances added or resized, $restored put back, $held held;\
  [dict size $touched] nets touched, $destroyed wires destroyed"
eco_report "$stage after"
write_db $::env(ODB_OUT)
