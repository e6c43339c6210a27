# SRAM clock pin diodes

# Put a diode_2 on the net of every SRAM clock pin, in the nearest free site outside the memory's halo.
# The router's antenna check credits the driver's diffusion to a met4 hop into such a pin, where
# sign-off's check does not: clk1 of u_line_window.u_bayer_ram0 passed the router at a side-area ratio
# of 691.6 and failed sign-off against 400 (record r27, trials 12 and 14). The diode's own 0.43 um2 of
# diffusion raises the limit to about 2,770 wherever it joins the pin's wire below the hop's layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
if {$diode_master eq "NULL"} { error "sram_clock_pins: no sky130_fd_sc_hd__diode_2 in the kit" }

# Find the clock pins of the memories
set pins {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "sram_clock_pins: [$inst getName]/$name has no net"
    }
    lappend pins $iterm
  }
}
if {[llength $pins] != 18} { error "sram_clock_pins: [llength $pins] SRAM clock pins of 18" }

# Place each diode straight out from its pin's edge, clear of the halo, for the legalizer to settle
set diodes {}
foreach iterm $pins {
  set inst [$iterm getInst]
  set macro [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set halo [$inst getHalo]
  set clearance [expr {round(6.0 * $dbu)}]
  if {$halo ne "NULL"} {
    set clearance [expr {max($clearance, [$halo xMin] + $dbu, [$halo yMin] + $dbu)}]
  }
  set gaps [list \
    west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
    south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $side {
    west  { set x [expr {[$macro xMin] - $clearance - round(0.92 * $dbu)}] }
    east  { set x [expr {[$macro xMax] + $clearance}] }
    south { set y [expr {[$macro yMin] - $clearance - round(2.72 * $dbu)}] }
    north { set y [expr {[$macro yMax] + $clearance}] }
  }

  set name "sram_clock_diode_[llength $diodes]"
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm DIODE] connect $net
  $net setDoNotTouch $held
  $diode setDoNotTouch 1
  lappend diodes [list $diode $iterm $side]
}

# Legalize the diodes beside their pins
global_connect
detailed_placement

# Check that each diode stayed beside its pin
set farthest 0.0
foreach item $diodes {
  lassign $item diode iterm side
  set pin [$iterm getBBox]
  set box [$diode getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0) \
    + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
  set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "sram_clock_pins: %-40s %-5s %-20s %5.1f um" $label $side [$diode getName] $distance]
  if {$distance > 25.0} { error "sram_clock_pins: [$diode getName] is $distance um from $label" }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "sram_clock_pins: %d diodes on the SRAM clock nets, at most %.1f um from their pins" [llength $diodes] $farthest]
