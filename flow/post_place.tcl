# Setup repair on the legal placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Feed the clock gates' test enables from their own buffer at the scan_en port. The gates sit near the
# clock root, so their enable check leaves the least time, and the leaves of the scan_en tree come too late.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set gate_net [odb::dbNet_create $block scan_en_clock_gates]
set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] scan_en_clock_gate_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $gate_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 4 * $dbu}]
$buffer setPlacementStatus PLACED
set gates 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set enable [$inst findITerm SCE]
  $enable disconnect
  $enable connect $gate_net
  incr gates
}

# Remove scan_en tree cells left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
global_connect
puts "post_place: $gates clock gate test enables on their own scan_en buffer"

# Repair setup under ideal clocks, so that the high-fanout scan enable and resets get real trees
estimate_parasitics -placement
repair_timing_helper -setup

# Put each revision tie cell back on the gate that it drives, which legalization may have moved, and
# lock it there once legal, with the site of padding that later steps keep round every tie cell, so
# that later legalizations leave it beside its load
set ties {}
foreach inst [$block getInsts] {
  if {![string match {u_register_file.g_revision_minor*.u_tie} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  lappend ties $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $ties {
  $inst setPlacementStatus LOCKED
}
puts "post_place: [llength $ties] revision tie cells beside their loads and locked"
estimate_parasitics -placement
report_wns
report_tns
