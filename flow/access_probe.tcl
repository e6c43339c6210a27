# Spare access probe

source [file join [file dirname [file normalize [info script]]] spare_access.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set session $::env(SESSION)

# Take the blockages off the spare outputs, as an ECO that uses a spare does
spare_release_outputs

# Probe net of the session, and a net's wires taken off
set probe [odb::dbNet_create $block probe_$session]
set pins {}
proc cut_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

if {[regexp {^spare_g\d+$} $session]} {

  # Join the group's open outputs on the probe net, so that the router must reach each of them
  foreach iterm [spare_open_outputs $block] {
    set inst [$iterm getInst]
    if {![string match ${session}_* [$inst getName]]} continue
    $iterm connect $probe
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
  }
  if {[llength $pins] < 2} { error "spare_access_probe: $session has [llength $pins] open outputs, too few to route" }

} elseif {[regexp {^(spare_g\d+)_inputs$} $session -> group]} {

  # Move the group's inputs from the tie net to the probe net and take the tie net's wires off, so
  # that each input must be reached from a free track. The outputs have a session of their own, in
  # which the tie wires stay held as a fix that keeps the other inputs tied finds them.
  set tie [$block findNet ${group}_lo]
  if {$tie eq "NULL"} { error "spare_access_probe: no tie net ${group}_lo" }
  foreach iterm [$tie getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ${group}_* [$inst getName]]} { error "spare_access_probe: ${group}_lo drives [$inst getName]" }
    $iterm disconnect
    $iterm connect $probe
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
  }
  cut_wires $tie

  # Count the group's inputs on other nets, which a fix already uses
  set used 0
  foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $probe} { incr used }
    }
  }
  puts "spare_access_probe: $session [llength $pins] tied inputs on probe_$session, $used inputs in use left alone"
  if {[llength $pins] < 2} { error "spare_access_probe: $group has [llength $pins] tied inputs, too few to route" }

} elseif {[regexp {^revision_minor_(\d+)$} $session -> index]} {

  # Find the revision tie cell
  set pattern [format {^u_register_file\.g_revision_minor\\?\[%d\\?\]\.u_tie$} $index]
  set tie {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} { set tie $inst }
  }
  if {$tie eq ""} { error "spare_access_probe: no revision tie cell $index" }

  # Move the load to the free output with the used output's wires off. A released bit drives its load
  # from LO and a fix moves it to HI; a bit that a fix already moved is probed the other way, since
  # moving it back is the next fix of that bit.
  set hi [$tie findITerm HI]
  set lo [$tie findITerm LO]
  if {[$hi getNet] ne "NULL" && [$lo getNet] ne "NULL"} {
    error "spare_access_probe: [$tie getName] drives [[$hi getNet] getName] from HI and [[$lo getNet] getName] from LO"
  } elseif {[$lo getNet] ne "NULL"} {
    lassign [list $lo $hi LO HI] used free used_name free_name
  } elseif {[$hi getNet] ne "NULL"} {
    lassign [list $hi $lo HI LO] used free used_name free_name
  } else {
    error "spare_access_probe: [$tie getName] drives nothing from HI or LO"
  }
  set tied [$used getNet]
  $free connect $probe
  lappend pins [$tie getName]/$free_name
  foreach iterm [$tied getITerms] {
    if {$iterm eq $used} continue
    if {![$iterm isInputSignal]} {
      error "spare_access_probe: [$tied getName] on [$tie getName]/$used_name has another driver,\
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
    $iterm connect $probe
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[llength [$tied getBTerms]]} { error "spare_access_probe: [$tied getName] on [$tie getName]/$used_name reaches a port" }
  cut_wires $tied
  if {[llength $pins] < 2} { error "spare_access_probe: [$tie getName]/$used_name has no load" }
  puts "spare_access_probe: $session $free_name and the $used_name loads on probe_$session"

} else {
  error "spare_access_probe: $session is no spare group and no revision tie cell"
}
puts "spare_access_probe: $session probes [join $pins { }]"

# Hold every other net as a special net, whose wires the router routes around and never moves
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net eq $probe} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "spare_access_probe: $held other nets held"

# Route the probe net alone. Global routing may end over capacity, since every held net counts
# against it, and the detailed router stops after its pin access step when a pin has no access point.
set bottom [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "met1"}]
set top [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "met4"}]
set_routing_layers -signal $bottom-$top
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -output_drc $::env(DRC_REPORT) -verbose 1

# Check the route. Past the pin access step every pin has an access point; a violation left on the
# probe net is noted apart, since it concerns the probe's wire and not the pins.
puts "spare_access_probe: $session every pin has an access point"
set file [open $::env(DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {[$probe getWire] eq "NULL"} { error "spare_access_probe: probe_$session has no wire" }
puts "spare_access_probe: $session probe net routed with $markers router violations"
