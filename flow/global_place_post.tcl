# After global placement

# Drop the density limits of the column channels, which legalization would read as hard blockages
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Drop the regions, which have placed the units and the port registers. The legalizer keeps every
# other cell out of a region, so the units, which share segments, could not be legalized, and a port
# registers' box pushed the logic beside it into a crowd that the router could not clear.
set dropped 0
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr dropped
}
puts "global_place_post: $dropped regions dropped after global placement"

# Put each revision tie cell on the gate that it drives, for the legalizer to set beside it
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_register_file.g_revision_minor*.u_tie} [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm LO] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { error "global_place_post: [$inst getName] drives [llength $loads] pins, one expected" }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation $x $y
  incr moved
}
puts "global_place_post: $moved revision tie cells moved to their loads"

# Stitch the scan chains by placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Output registers and port buffers on nets that repair leaves alone
source [file join [file dirname [info script]] port_registers.tcl]

# Build the scan enable and reset trees by plan, each script in a scope of its own
apply {{script} { source $script }} [file join [file dirname [info script]] signal_trees.tcl]
apply {{script} { source $script }} [file join [file dirname [info script]] spares.tcl]
