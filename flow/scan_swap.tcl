# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# Swap each flop for its scan twin of the same drive, keeping its name and connections
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_\d+)$} $master_name -> prefix flop]} continue
  set scan_master [$db findMaster ${prefix}s$flop]
  if {$scan_master eq "NULL"} {
    lappend kept $master_name
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"
if {[llength $kept]} {
  error "scan_swap: no scan twin for [lsort -unique $kept]"
}
