# Taps and macro keep-outs

# Cut the rows a halo away from every SRAM, drop pieces too small to tap, then tap what is left.
# Narrow edge channels so lose their rows and carry only routes.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1] \
  -row_min_width 14 -row_min_height 14

# Keep the placer's logic out of the rows beside the west column's memories with soft blockages. They
# are there for antenna repair's diodes and repeaters next to the memories' west pins; filled with
# logic, the 765 nets that had to cross them overflowed global routing (record r27, trial 15).
set block [ord::get_db_block]
set core [$block getCoreArea]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] > 30 * [$block getDbUnitsPerMicron]} continue
  set blockage [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
  incr blocked
}
if {$blocked != 3} { error "tapcell: $blocked west column memories found, three expected" }
puts "tapcell: soft placement blockages beside the $blocked west column memories"
