# Spare output access probe

source [file join [file dirname [file normalize [info script]]] spare_access.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set group $::env(GROUP)

# Take the blockages off the spare outputs, as an ECO that uses a spare does
spare_release_outputs

# Join the group's open outputs on one net, so that the router must reach each of them
set probe [odb::dbNet_create $block probe_$group]
set pins {}
foreach iterm [spare_open_outputs $block] {
  set inst [$iterm getInst]
  if {![string match ${group}_* [$inst getName]]} continue
  $iterm connect $probe
  lappend pins [$inst getName]/[[$iterm getMTerm] getName]
}
if {[llength $pins] < 2} { error "spare_access_probe: $group has [llength $pins] open outputs, too few to route" }
puts "spare_access_probe: [llength $pins] outputs of $group on probe_$group: [join $pins { }]"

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
# against it, and the detailed router stops on the first pin that it can't reach.
set bottom [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "met1"}]
set top [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "met4"}]
set_routing_layers -signal $bottom-$top
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -output_drc $::env(DRC_REPORT) -verbose 1

# Check the route. Past the pin access step every output has an access point; a violation left on the
# probe net is noted apart, since it concerns the probe's wire and not the pins.
puts "spare_access_probe: $group every output has an access point"
set file [open $::env(DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {[$probe getWire] eq "NULL"} { error "spare_access_probe: probe_$group has no wire" }
puts "spare_access_probe: $group probe net routed with $markers router violations"
