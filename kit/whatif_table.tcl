# Table of the capacitance what-if

set work [lindex $argv 0]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set labels {kit scaled}

# Read every session's figures
foreach label $labels {
  foreach corner $corners {
    foreach mode $modes {
      set path $work/${label}_${corner}_$mode.result
      if {![file exists $path]} { error "whatif_table: no result $path" }
      set file [open $path]
      set figures($label,$corner,$mode) [read $file]
      close $file
    }
  }
}

proc figure {label corner mode key} {
  dict get $::figures($label,$corner,$mode) $key
}

# Print kit against scaled rules, with the change, for each corner and mode
set lines {}
lappend lines [format "%-13s %-5s %-16s %10s %10s %10s" corner mode figure kit x1.08 change]
foreach corner $corners {
  foreach mode $modes {
    foreach {key name} {
      setup_ws "setup WNS ns" setup_tns "setup TNS ns" hold_ws "hold WNS ns" hold_tns "hold TNS ns"
      slew_misses "slew misses" slew_margin "slew margin ns" capacitance_misses "cap misses"
      capacitance_margin "cap margin pF" insertion "insertion ns" skew "skew ns"
    } {
      set old [figure kit $corner $mode $key]
      set new [figure scaled $corner $mode $key]
      lappend lines [format "%-13s %-5s %-16s %10s %10s %+10.4f" $corner $mode $name $old $new [expr {$new - $old}]]
    }
  }
}
foreach mode $modes {
  set loss [expr {[figure kit ss_100C_1v60 $mode setup_ws] - [figure scaled ss_100C_1v60 $mode setup_ws]}]
  lappend lines [format "setup loss at ss_100C_1v60, %s: %.4f ns" $mode $loss]
}

set file [open $work/whatif_table.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines { puts "whatif_table: $line" }
