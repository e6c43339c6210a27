# Spare outputs joined for a pin access probe

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# Join every open output of one group on one net, so that the router must reach each of them
set group $::env(GROUP)
set net [odb::dbNet_create $block probe_$group]
set count 0
foreach inst [$block getInsts] {
  if {![string match ${group}_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect $net
      incr count
    }
  }
}
if {$count < 2} { error "eco_metal_probe: $group has $count open outputs" }
puts "eco_metal_probe: $count outputs of $group on probe_$group"
write_def $::env(DEF_OUT)
set file [open $::env(TOUCHED) w]
puts $file probe_$group
close $file
