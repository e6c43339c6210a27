# Spare input landing

source [file join [file dirname [file normalize [info script]]] .. flow spare_access.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the input on its group's tie net
lassign [split $::env(PIN) /] inst_name pin_name
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} { error "spare_landing_wire: no instance $inst_name" }
set iterm [$inst findITerm $pin_name]
if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "spare_landing_wire: $inst_name has no input $pin_name" }
if {[$iterm getNet] eq "NULL" || ![regexp {^spare_g\d+_lo$} [[$iterm getNet] getName]]} {
  error "spare_landing_wire: $::env(PIN) is not on its group's tie net"
}

# Report the met2 landing that the flow blocks over the input, and the pin's extent
set landing [spare_landing $iterm [[$tech findLayer met2] getSpacing] 0]
if {![llength $landing]} { error "spare_landing_wire: $::env(PIN) has no landing" }
puts "spare_landing_wire: landing [join $landing]"
set extent {}
foreach rect [spare_pin_rects $iterm 0] {
  if {![llength $extent]} { set extent $rect }
  lassign $extent xl yl xh yh
  lassign $rect rxl ryl rxh ryh
  set extent [list [expr {min($xl, $rxl)}] [expr {min($yl, $ryl)}] [expr {max($xh, $rxh)}] [expr {max($yh, $ryh)}]]
}
puts "spare_landing_wire: pin [join $extent]"

# List the shapes of the extra wire, where the DEF holds one
set net [$block findNet $::env(WIRE_NET)]
if {$net ne "NULL"} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      puts "spare_landing_wire: wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
