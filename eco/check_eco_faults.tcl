# ECO change check on planted faults

# Usage: tclsh eco/check_eco_faults.tcl FROZEN.def ECO.def WORK_DIR
lassign $argv frozen_def eco_def work
set check [file join [file dirname [file dirname [file normalize [info script]]]] scripts check_eco.tcl]
file mkdir $work
set file [open $eco_def]
set text [read $file]
close $file
set lines [split $text \n]
set first [lsearch -regexp $lines {^COMPONENTS \d+ ;}]
set last [lsearch -regexp $lines {^END COMPONENTS}]
if {$first < 0 || $last < 0} { error "check_eco_faults: no components in $eco_def" }

# Write a copy of the ECO DEF with some component lines changed or dropped
proc write_copy {name changes {dropped {}}} {
  global lines first work
  set copy $lines
  dict for {index line} $changes { lset copy $index $line }
  foreach index [lsort -integer -decreasing $dropped] { set copy [lreplace $copy $index $index] }
  regexp {^COMPONENTS (\d+) ;} [lindex $copy $first] -> count
  lset copy $first "COMPONENTS [expr {$count - [llength $dropped]}] ;"
  set path [file join $work $name.def]
  set file [open $path w]
  puts -nonewline $file [join $copy \n]
  close $file
  return $path
}

# Run the check and compare its verdict and its failing line with the expected ones
set passed 0
set failed 0
proc expect {label path verdict pattern} {
  global check frozen_def passed failed
  set status [catch { exec tclsh $check $frozen_def $path } output]
  set got [expr {$status ? "fail" : "pass"}]
  set line [lsearch -inline -regexp [split $output \n] $pattern]
  if {$got eq $verdict && ($pattern eq "" || $line ne "")} {
    puts "check_eco_faults: $label: $got as expected [string trim $line]"
    incr passed
  } else {
    puts "check_eco_faults: $label: $got, expected $verdict with '$pattern'"
    puts $output
    incr failed
  }
}

# Component lines of each kind
set macro_line -1
set replacement_line -1
set logic_lines {}
for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
  set line [lindex $lines $index]
  if {$macro_line < 0 && [string match "*sky130_sram_*FIXED*" $line]} { set macro_line $index }
  if {$replacement_line < 0 && [regexp {^\s*- eco_swap_\S+ sky130_fd_sc_hd__clkdlybuf4s25_1 } $line]} { set replacement_line $index }
  if {[regexp {^\s*- \S+ sky130_fd_sc_hd__(?!fill_|tapvpwrvgnd_|decap_)\S+ .*PLACED \( \d+ \d+ \)} $line]} { lappend logic_lines $index }
}
if {$macro_line < 0 || $replacement_line < 0} { error "check_eco_faults: no macro or delay replacement in $eco_def" }

# The layout as built
puts "check_eco_faults: unchanged ECO layout"
expect "unchanged" $eco_def pass {all checks passed}

# One macro moved by 1 um
puts "check_eco_faults: macro moved"
regexp {\( (\d+) (\d+) \)} [lindex $lines $macro_line] -> x y
set moved [string map [list "( $x $y )" "( [expr {$x + 1000}] $y )"] [lindex $lines $macro_line]]
expect "macro moved" [write_copy macro_moved [dict create $macro_line $moved]] fail {FAIL .*macros}

# One replacement put back to its banned cell
puts "check_eco_faults: banned cell left"
set banned [regsub {sky130_fd_sc_hd__clkdlybuf4s25_1} [lindex $lines $replacement_line] sky130_fd_sc_hd__dlygate4sd1_1]
expect "banned cell left" [write_copy banned_left [dict create $replacement_line $banned]] fail {FAIL .*no banned instance}

# One banned instance removed without its replacement
puts "check_eco_faults: replacement missing"
expect "replacement missing" [write_copy replacement_missing {} [list $replacement_line]] fail {FAIL .*has a replacement}

# One logic cell in twenty moved by a site
puts "check_eco_faults: too many cells moved"
set changes {}
foreach index [lrange $logic_lines 0 [expr {[llength $logic_lines] / 20}]] {
  set line [lindex $lines $index]
  regexp {PLACED \( (\d+) (\d+) \)} $line -> x y
  dict set changes $index [string map [list "PLACED ( $x $y )" "PLACED ( [expr {$x + 460}] $y )"] $line]
}
expect "too many cells moved" [write_copy too_many_moved $changes] fail {FAIL .*changed of}

puts "check_eco_faults: $passed passed, $failed failed"
exit [expr {$failed > 0}]
