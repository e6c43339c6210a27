# Before the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep tie cells a site away from their neighbours, which can break npc.2 beside them
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Give each clock gate that hangs behind another gate its own copy of that gate, next to it. The tree
# builder takes such a gate as a leaf of the first gate's tree, so its registers came a whole tree
# deeper than the rest and set the insertion delay. The copy has the same enables and clock.
set copies 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set driver {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match *__sdlclkp_* [[$driver getMaster] getName]]} continue

  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_for_[incr copies]"]
  foreach pin {GATE SCE CLK} {
    [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block "[$clock_net getName]_for_$copies"]
  [$copy findITerm GCLK] connect $copy_net
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $copy_net
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "pre_cts: [$inst getName] takes its clock from a copy of [$driver getName]"
}
global_connect
detailed_placement
puts "pre_cts: $copies clock gate copies"
