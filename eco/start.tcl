# Frozen start for sign-off's comparison

# Sign-off reads the start with the updated kit's LEF, which no longer holds the banned cells, so
# write the frozen layout again without its banned instances. Ports, pins and outline stay as they are.
source [file join [file dirname [info script]] common.tcl]
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[eco_banned [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_def $::env(DEF_OUT)
puts "eco_start: $removed banned instances left out of [file tail $::env(DEF_OUT)]"
