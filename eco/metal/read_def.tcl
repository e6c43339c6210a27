# Database from a routed DEF

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Stop unless the database holds as many cells as the start's DEF
set file [open $::env(DEF_START)]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> before]} break
}
close $file
set after [llength [[ord::get_db_block] getInsts]]
if {![info exists before] || $before != $after} { error "eco_metal_read_def: $after cells against the start's DEF" }
write_db $::env(ODB_OUT)
puts "eco_metal_read_def: [file tail $::env(DEF_IN)] into [file tail $::env(ODB_OUT)], $after cells"
