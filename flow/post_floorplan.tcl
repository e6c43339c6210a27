# After the floorplan

# Keep the revision register's tie cells, one for each minor bit, with their own loads
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_register_file.g_revision_minor*.u_tie} [$inst getName]]} {
    lappend revision_ties $inst

    # Leave the unread output open, so that the routing blockages keep it free for a fix
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      $iterm disconnect
      odb::dbNet_destroy $net
    }
    $inst setDoNotTouch 1
  }
}
if {[llength $revision_ties] != 8} {
  error "post_floorplan: [llength $revision_ties] revision tie cells found, eight expected"
}
puts "post_floorplan: [llength $revision_ties] revision tie cells kept"

# Give every other tie load a tie cell of its own, as the stock floorplan step does
foreach {variable} {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($variable) cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# Swap the flops for scan flops
source [file join [file dirname [file normalize [info script]]] scan_swap.tcl]
