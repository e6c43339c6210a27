# Steps shared by the ECO stages

# Banned cells of the updated kit: every drive of the four 2111 families and three delay cells
proc eco_banned {cell} {
  regexp {^sky130_fd_sc_hd__((a2111oi?|o2111ai?)_\d+|dlygate4sd[123]_1)$} $cell
}

# Read the cells of each corner, the SRAM views and the stage's input database
proc eco_read_design {corners lib_dir} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib $::env(SRAM_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(ODB_IN)
}

# Read the constraints with the tree built. Mode func or shift is sign-off's, and flow is the routed
# flow's, which leaves scan_en and test_mode free. A session takes one mode only, because case
# analysis that is read again is not timed afresh.
proc eco_read_constraints {mode} {
  if {$mode eq "flow"} {
    unset -nocomplain ::SIGNOFF_MODE ::env(SIGNOFF_MODE)
  } else {
    set ::SIGNOFF_MODE $mode
  }
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
}

# Routing and legalization settings of the flow, and its tool hook where the make file gives one
proc eco_route_settings {} {
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    uplevel #0 [list source $::env(PRE_GLOBAL_ROUTE_TCL)]
  } else {
    uplevel #0 [list source $::env(PROJECT_DIR)/flow/pre_global_route.tcl]
  }
}

# Destroy the wires of the given nets and return how many had one
proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr count
  }
  return $count
}

# Legalize the cells that changed, with every other movable cell LOCKED in place
proc eco_legalize {changed} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [llength $held]
}

# Read each corner's extracted parasitics over the global-route estimates. Nets that lost their
# wires in an earlier stage are missing from the files and keep the estimates.
proc eco_read_parasitics {corners spef_dir} {
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# Print slack and limit counts over the loaded corners
proc eco_report {stage} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  puts "$stage: setup WNS $setup ns, hold WNS $hold ns, slew [sta::max_slew_violation_count],\
    capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}

# Cells that repairs never choose
proc eco_dont_use {} {
  set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
}

# Each instance's cell, place and orientation, and each signal net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
  }
  return [list $insts $nets]
}

# Instances added, resized or moved since a snapshot
proc eco_changed_insts {snapshot} {
  set insts [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $insts $name] || [dict get $insts $name] ne $now} { dict set changed $name $inst }
  }
  return $changed
}

# Put cells of unchanged size back where they stood at a snapshot, since sizing shifts neighbours to
# make room, and return how many moved
proc eco_restore_places {snapshot} {
  set insts [lindex $snapshot 0]
  set count 0
  dict for {name inst} [eco_changed_insts $snapshot] {
    if {![dict exists $insts $name]} continue
    lassign [dict get $insts $name] master location orient
    if {[[$inst getMaster] getName] ne $master} continue
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr count
  }
  return $count
}

# Nets whose pins changed, or sit on instances that were added, resized or moved since a snapshot
proc eco_touched_nets {snapshot} {
  set nets [lindex $snapshot 1]
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name $net }
  }
  dict for {name inst} [eco_changed_insts $snapshot] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  return $touched
}
