# ECO change check

# Usage: tclsh scripts/check_eco.tcl FROZEN.def ECO.def
if {[llength $argv] != 2} {
  puts "check_eco: usage: tclsh check_eco.tcl FROZEN.def ECO.def"
  exit 2
}
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "check_eco: pass  $text"
  } else {
    puts "check_eco: FAIL  $text"
    incr failures
  }
}

# Read the die area and every component: name -> {cell status x y orientation}
proc read_def {path} {
  set file [open $path]
  set die {}
  set components {}
  set count -1
  set statement ""
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      regexp {^\s*DIEAREA\s+(.*);} $line -> die
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> count]} { set inside 1 }
      continue
    }
    if {[string match "END COMPONENTS*" [string trimleft $line]]} break
    append statement " " $line
    if {[string first ";" $line] < 0} continue
    set words [lsearch -all -inline -not -exact [split $statement " \t"] {}]
    if {[lindex $words 0] ne "-" || [llength $words] < 3} { error "check_eco: $path: unread component: $statement" }
    set name [lindex $words 1]
    set cell [lindex $words 2]
    set at [lsearch -regexp $words {^(PLACED|FIXED|COVER)$}]
    if {$at > 0 && [lindex $words $at+1] eq "(" && [lindex $words $at+4] eq ")"} {
      dict set components $name [list $cell [lindex $words $at] [lindex $words $at+2] [lindex $words $at+3] [lindex $words $at+5]]
    } elseif {"UNPLACED" in $words} {
      dict set components $name [list $cell UNPLACED {} {} {}]
    } else {
      error "check_eco: $path: no placement for $name"
    }
    set statement ""
  }
  close $file
  if {$count < 0 || [dict size $components] != $count} {
    error "check_eco: $path: read [dict size $components] components of $count"
  }
  return [list $die $components]
}

# Kinds of cell: filler, decap and tap cells carry no logic and stay out of the counts
proc kind {cell} {
  if {[regexp {^sky130_fd_sc_hd__(fill_|decap_|lpflow_decapkapwr_)} $cell]} { return physical }
  if {[regexp {^sky130_fd_sc_hd__tapvpwrvgnd_} $cell]} { return tap }
  if {![string match sky130_fd_sc_hd__* $cell]} { return macro }
  return logic
}
proc banned {cell} {
  regexp {^sky130_fd_sc_hd__((a2111oi?|o2111ai?)_\d+|dlygate4sd[123]_1)$} $cell
}

# Compare the layouts. The work runs in a procedure, where Tcl compiles its loops; at global level it
# takes four times as long.
proc main {frozen_def eco_def limit_pct} {
  global failures
  puts "check_eco: frozen [file tail $frozen_def], ECO [file tail $eco_def]"
  lassign [read_def $frozen_def] frozen_die frozen
  lassign [read_def $eco_def] eco_die eco
  puts "check_eco: [dict size $frozen] frozen and [dict size $eco] ECO components read"
  check [expr {$frozen_die ne "" && $frozen_die eq $eco_die}] "die area ($eco_die) unchanged"

  # Count the base: the frozen placed instances other than fill, decap and tap cells. Fillers are all
  # removed before the edits and placed afresh after routing, so each would count as changed although
  # none holds logic; tap cells stay locked and are checked apart.
  set base 0
  dict for {name item} $frozen {
    lassign $item cell status
    if {$status ne "UNPLACED" && [kind $cell] in {logic macro}} { incr base }
  }

  # Banned instances of the frozen layout that are gone, and their replacements
  set swapped {}
  set swapped_kinds {}
  dict for {name item} $frozen {
    set cell [lindex $item 0]
    if {[banned $cell] && ![dict exists $eco $name]} {
      dict set swapped $name $cell
      dict incr swapped_kinds $cell
    }
  }
  set replacements {}
  dict for {name item} $eco {
    if {[dict exists $frozen $name] || ![regexp {^eco_swap_(.+)$} $name -> original]} continue
    if {![dict exists $swapped $original] && [regexp {^(.+)_in$} $original -> stem] && [dict exists $swapped $stem]} {
      set original $stem
    }
    if {[dict exists $swapped $original]} { dict lappend replacements $original $name }
  }

  # Compare the rest
  set added {}
  set removed {}
  set resized {}
  set moved {}
  set taps_changed 0
  dict for {name item} $eco {
    set cell [lindex $item 0]
    set found_kind [kind $cell]
    if {[dict exists $frozen $name]} {
      lassign [dict get $frozen $name] old_cell old_status old_x old_y old_orientation
      lassign $item cell status x y orientation
      set old_kind [kind $old_cell]
      if {$found_kind eq "physical" && $old_kind eq "physical"} continue
      if {$found_kind eq "tap" || $old_kind eq "tap"} {
        if {$item ne [dict get $frozen $name]} { incr taps_changed }
        continue
      }
      if {$cell ne $old_cell} {
        lappend resized $name
      } elseif {[list $x $y $orientation] ne [list $old_x $old_y $old_orientation]} {
        lappend moved $name
      }
      continue
    }
    if {$found_kind eq "physical"} continue
    if {$found_kind eq "tap"} { incr taps_changed; continue }
    set replacement 0
    dict for {original names} $replacements { if {$name in $names} { set replacement 1 } }
    if {!$replacement} { lappend added $name }
  }
  dict for {name item} $frozen {
    if {[dict exists $eco $name] || [dict exists $swapped $name]} continue
    set old_kind [kind [lindex $item 0]]
    if {$old_kind eq "tap"} { incr taps_changed; continue }
    if {$old_kind ne "physical"} { lappend removed $name }
  }

  # Report the swaps
  set replacement_count 0
  dict for {original names} $replacements { incr replacement_count [llength $names] }
  dict for {cell count} $swapped_kinds { puts "check_eco: swapped $count x $cell" }
  puts "check_eco: [dict size $swapped] banned instances swapped for $replacement_count replacement cells"
  set unreplaced [lmap name [dict keys $swapped] { expr {[dict exists $replacements $name] ? [continue] : $name} }]
  check [expr {[llength $unreplaced] == 0}] "every swapped instance has a replacement ([llength $unreplaced] without)"

  # No banned cell is left
  set left {}
  dict for {name item} $eco {
    if {[banned [lindex $item 0]]} { lappend left $name }
  }
  check [expr {[llength $left] == 0}] "no banned instance in the ECO layout ([llength $left] found[expr {[llength $left] ? ": [lrange $left 0 4]" : ""}])"

  # Every macro where it was, as it was
  set macro_faults {}
  set macro_count 0
  dict for {name item} $frozen {
    if {[kind [lindex $item 0]] ne "macro"} continue
    incr macro_count
    if {![dict exists $eco $name]} {
      lappend macro_faults "$name removed"
    } elseif {[dict get $eco $name] ne $item} {
      lappend macro_faults "$name [lrange $item 1 end] -> [lrange [dict get $eco $name] 1 end]"
    }
  }
  dict for {name item} $eco {
    if {[kind [lindex $item 0]] eq "macro" && ![dict exists $frozen $name]} { lappend macro_faults "$name added" }
  }
  foreach fault $macro_faults { puts "check_eco:   macro $fault" }
  check [expr {$macro_count > 0 && [llength $macro_faults] == 0}] "$macro_count macros at the same place and orientation"
  check [expr {$taps_changed == 0}] "tap cells unchanged ($taps_changed changed)"

  # Changed instances, swaps aside, against the limit
  set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
  set share [expr {$base ? 100.0 * $changed / $base : 100.0}]
  puts "check_eco: added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
  foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
    if {[llength $names]} { puts "check_eco:   $label e.g. [lrange $names 0 4]" }
  }
  check [expr {$share <= $limit_pct}] [format "%d changed of %d placed instances (fill, decap and tap cells aside), %.2f%% against %.0f%%" \
    $changed $base $share $limit_pct]

  if {$failures} {
    puts "check_eco: $failures checks failed"
    exit 1
  }
  puts "check_eco: all checks passed"
}

# At most 4% of the placed instances may change beyond the swaps
main {*}$argv 4.0
