# Steps shared by the metal-only ECO stages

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

# Routing and legalization settings of the flow, and its tool hook where the make file gives one.
# The flow's SRAM clock pin script is skipped, because the start holds its 18 diodes already and the
# script would add 18 more and legalize the layout.
proc eco_route_settings {} {
  set diodes [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] sram_clock_diode_*]]
  if {$diodes != 18} { error "eco_route_settings: $diodes SRAM clock pin diodes in the start, 18 expected" }
  set script [expr {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne "" ?
    $::env(PRE_GLOBAL_ROUTE_TCL) : "$::env(PROJECT_DIR)/flow/pre_global_route.tcl"}]
  rename ::source ::eco_source_file
  proc ::source {args} {
    if {[file tail [lindex $args end]] eq "sram_clock_pins.tcl"} {
      puts "eco_route_settings: SRAM clock pin diodes kept from the start"
      return
    }
    uplevel 1 [list ::eco_source_file {*}$args]
  }
  try {
    uplevel #0 [list source $script]
  } finally {
    rename ::source {}
    rename ::eco_source_file ::source
  }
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
