# After global placement

# Drop the density limits of the column channels, which legalization would read as hard blockages
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Stitch the scan chains by placement
source [file join [file dirname [info script]] scan_stitch.tcl]
