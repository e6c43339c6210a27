# Timing and limit repair on extracted wires

source [file join [file dirname [info script]] common.tcl]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set stage $::env(STAGE)
set repairs $::env(REPAIRS)

# Read the updated cells and the design, and time it on each corner's extraction
eco_read_design $corners $::env(CELL_LIB_DIR)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_constraints $::env(MODE)
eco_route_settings
eco_dont_use
eco_read_parasitics $corners $::env(SPEF_DIR)
eco_report "$stage before"
set snapshot [eco_snapshot]
global_route -start_incremental

# Repair slew and load, then setup, by sizing and buffering alone
if {"setup" in $repairs} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence size,buffer -skip_last_gasp
}

# Repair hold by sizing and buffering, keeping setup
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -skip_last_gasp
}

# Legalize new and resized cells with the rest LOCKED, then reroute the nets they touch
set restored [eco_restore_places $snapshot]
set changed [eco_changed_insts $snapshot]
set held [eco_legalize $changed]
set changed [eco_changed_insts $snapshot]
global_connect
set touched [eco_touched_nets $snapshot]
set destroyed [eco_destroy_wires [dict values $touched]]
global_route -end_incremental
puts "$stage: [dict size $changed] instances added, resized or moved, $restored put back, $held held;\
  [dict size $touched] nets touched, $destroyed wires destroyed"
eco_report "$stage after"
write_db $::env(ODB_OUT)
