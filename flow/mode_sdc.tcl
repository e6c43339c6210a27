# Constraints of one mode, resolved on the routed block

set views $::env(VIEWS)
set mode $::env(SIGNOFF_MODE)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
puts "mode_sdc: $mode with [join $corners {, }] loaded"

# Read every corner's cells, the SRAMs' typical views and the corner's parasitics
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -corner $corner $::env(SRAM_VIEWS)/${sram}_TT_1p8V_25C.lib
  }
}
read_db $::env(ODB)
foreach corner $corners {
  read_spef -corner $corner $views/debayer_engine_$corner.spef
}

# Read the constraints with the tree built. With all three corners loaded, the port budgets count
# from the one register clock pin that lies nearest the mean arrival at every corner, so the written
# file holds for each of them.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/debayer_engine.sdc
foreach clock {pix_clk apb_clk} {
  set arrivals [lmap corner $corners { format %.3f [mean_clock_arrival $clock $corner] }]
  set reference [lindex [at_mean_arrival $clock] 3]
  puts "mode_sdc: $clock mean arrival [join $arrivals { / }] ns, port budgets from [get_full_name $reference]"
}

# Write the constraints out resolved
set sdc $views/debayer_engine_$mode.sdc
write_sdc $sdc

# Take the slow corner's library name off the driving cells, so that the file reads at any corner,
# and write each SRAM derate once where every corner's copy of the SRAM library gave it again
set file [open $sdc]
set lines {}
set derates {}
foreach line [split [read $file] \n] {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  } elseif {[string match set_timing_derate* $line]} {
    if {$line in $derates} continue
    lappend derates $line
  }
  lappend lines $line
}
close $file
set text [join $lines \n]
set file [open $sdc w]
puts -nonewline $file $text
close $file

# Stop if the written file still needs sign-off's SDC procedures or names a corner's cell library
if {[regexp -line {^[^#]*sky130_fd_sc_hd__(ss|tt|ff)_} $text]} {
  error "mode_sdc: [file tail $sdc] names a corner's cell library"
}
if {[regexp -line {^\s*source\s} $text]} {
  error "mode_sdc: [file tail $sdc] sources another file"
}
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
  if {[string first $word $text] >= 0} {
    error "mode_sdc: [file tail $sdc] still names $word"
  }
}
puts "mode_sdc: wrote [file tail $sdc]"
