# Filler and decap cells after the clipped-pixel ECO

read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Index the placed cells by row
set rows {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    dict lappend blocks macro [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# Stand each start filler and decap cell again where no new cell took its sites
set kept 0
set dropped {}
set file [open $::env(SPACER_LIST)]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set clear 0; break }
    }
  }
  if {!$clear} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $file
set report [open $::env(DROPPED_LIST) w]
puts $report [join $dropped \n]
close $report
puts "eco_clip_fill: $kept start filler and decap cells stand again, [llength $dropped] gave way to new cells"

# Fill the gaps that are left with new fillers
filler_placement -prefix ECO_CLIP_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ODB_OUT)
