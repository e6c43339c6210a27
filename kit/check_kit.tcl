# Kit copy check

set root [file dirname [file dirname [file normalize [info script]]]]
set copy [file join $root build kit_update]
set capacitance_only 0
set contacts_table ""
foreach {option value} $argv {
  switch -- $option {
    -copy { set copy [file normalize $value] }
    -capacitance_only { set capacitance_only [string is true -strict $value] }
    -contacts { set contacts_table [file normalize $value] }
    default { error "check_kit: unknown option $option (use -copy DIR, -capacitance_only 0|1, -contacts TABLE)" }
  }
}

set kit_dir [file join $::env(PDK_ROOT) sky130A]
set lib_dir [file join $kit_dir libs.ref sky130_fd_sc_hd lib]
set rules_dir [file join $kit_dir libs.tech openlane]
set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set factor 1.08
set problems 0

proc problem {text} {
  incr ::problems
  if {$::problems <= 40} { puts "check_kit: FAIL $text" }
}

proc read_lines {path} {
  if {![file isfile $path]} {
    puts "check_kit: FAIL $path is missing"
    exit 1
  }
  set file [open $path rb]
  set text [read $file]
  close $file
  split $text \n
}

# Compare a scaled figure with the kit's, to half a unit in the last digit printed
proc check_scaled {where old new} {
  if {![string is double -strict $old] || ![string is double -strict $new]} {
    problem "$where: '$old' or '$new' is no figure"
    return
  }
  if {$old == 0} {
    if {$new != 0} { problem "$where: $new where the kit has 0" }
    return
  }
  regexp {^[-+]?[0-9]*(?:\.([0-9]*))?(?:[eE]([-+]?[0-9]+))?$} $new -> decimals exponent
  if {$exponent eq ""} { set exponent 0 }
  set half_unit [expr {0.5 * 10.0 ** ($exponent - [string length $decimals])}]
  set expected [expr {$::factor * $old}]
  if {abs($new - $expected) > $half_unit + 1e-12 * abs($expected)} {
    problem "$where: $new is [format %.6f [expr {$new / $old}]] times the kit's $old"
  }
}

# Read the banned cells from the patterns and the kit's Liberty
set banned_patterns {}
foreach line [read_lines [file join $root kit banned_cells.txt]] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend banned_patterns $line
}
set kit_cells {}
foreach line [read_lines [file join $lib_dir sky130_fd_sc_hd__tt_025C_1v80.lib]] {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} { lappend kit_cells $name }
}
set banned_cells {}
foreach pattern $banned_patterns {
  set matches [lsearch -all -inline -glob $kit_cells $pattern]
  if {![llength $matches]} { problem "no kit cell matches the banned pattern $pattern" }
  lappend banned_cells {*}$matches
}
set banned_cells [lsort -unique $banned_cells]
set expect_removed [expr {$capacitance_only ? {} : $banned_cells}]
puts "check_kit: [llength $banned_cells] banned cells, copy $copy[expr {$capacitance_only ? {, capacitance only} : {}}]"

# Find names that a banned pattern matches anywhere in a file of the copy
proc check_no_banned {where lines} {
  if {$::capacitance_only} return
  set number 0
  foreach line $lines {
    incr number
    if {[string first sky130_fd_sc_hd__ $line] < 0} continue
    foreach name [regexp -all -inline {sky130_fd_sc_hd__\w+} $line] {
      foreach pattern $::banned_patterns {
        if {[string match $pattern $name]} { problem "$where:$number still names $name" }
      }
    }
  }
}

# Walk the kit file and the copy together: banned groups leave the kit side, every other line must match
# Where added says so, the copy may hold added lines that it names, which the walk steps over
proc check_stripped {where old new start_pattern group_end {added ""}} {
  set removed {}
  set count [llength $old]
  set j 0
  set extra 0
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $old $i]
    if {[regexp $start_pattern $line -> name] && $name in $::expect_removed} {
      lappend removed $name
      set i [$group_end $old $i $name]
      continue
    }
    while {$added ne "" && $j < [llength $new] && [lindex $new $j] ne $line && [$added [lindex $new $j]]} {
      incr j
      incr extra
    }
    if {$j >= [llength $new]} {
      problem "$where: copy ends at kit line [expr {$i + 1}]"
      break
    }
    if {[lindex $new $j] ne $line} {
      problem "$where: copy line [expr {$j + 1}] differs from kit line [expr {$i + 1}]"
      break
    }
    incr j
  }
  if {$i == $count && $j != [llength $new]} { problem "$where: copy has [expr {[llength $new] - $j}] lines more" }
  if {[lsort $removed] ne $::expect_removed} {
    problem "$where: removed [llength $removed] cells of [llength $::expect_removed]"
  }
  check_no_banned $where $new
  puts "check_kit: $where, [llength $removed] cells removed[expr {$added ne "" ? ", $extra lines added" : ""}], every other line as in the kit"
}

proc liberty_group_end {lines start name} {
  set depth 0
  for {set i $start} {$i < [llength $lines]} {incr i} {
    regsub -all {"[^"]*"} [lindex $lines $i] {} bare
    incr depth [regexp -all {\{} $bare]
    incr depth -[regexp -all {\}} $bare]
    if {$depth == 0} { return $i }
  }
  error "check_kit: cell $name never closes"
}

proc lef_macro_end {lines start name} {
  for {set i $start} {$i < [llength $lines]} {incr i} {
    if {[string trim [lindex $lines $i]] eq "END $name"} { return $i }
  }
  error "check_kit: MACRO $name never ends"
}

set liberty_cell {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)}
set lef_macro {^MACRO\s+(\S+)\s*$}

# Check the Liberty and the cell LEF
foreach corner $corners {
  set name sky130_fd_sc_hd__$corner.lib
  check_stripped lib/$name [read_lines $lib_dir/$name] [read_lines $copy/lib/$name] $liberty_cell liberty_group_end
}
foreach path [glob -directory $platform_dir/lib *.lib] {
  set name [file tail $path]
  set old [read_lines $path]
  set new [read_lines $copy/platform/lib/$name]
  if {[lsearch -regexp $old $liberty_cell] >= 0 && [lsearch -glob $old *sky130_fd_sc_hd__*] >= 0} {
    check_stripped platform/lib/$name $old $new $liberty_cell liberty_group_end
  } elseif {$old ne $new} {
    problem "platform/lib/$name differs from the platform's"
  }
}
# Lines that an added cell contact may bring
proc contact_line {line} {
  regexp {^\s*(LAYER mcon ;|RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;)\s*$} $line
}

# Contacts and li1 of each MACRO of a cell LEF: each mcon with the pin and port that hold it, or OBS
proc lef_cells {lines} {
  set cells [dict create]
  set macro ""
  foreach line $lines {
    if {[regexp {^MACRO\s+(\S+)\s*$} $line -> macro]} {
      dict set cells $macro {contacts {} li1 {}}
      set owner ""
      set port 0
      continue
    }
    if {$macro eq ""} continue
    if {$line eq "END $macro"} { set macro ""; continue }
    if {[regexp {^  PIN\s+(\S+)\s*$} $line -> pin]} { set use SIGNAL; set owner ""; continue }
    if {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} continue
    if {[regexp {^\s*PORT\s*$} $line]} { set owner [list $pin $use [incr port]]; set layer ""; continue }
    if {[regexp {^  OBS\s*$} $line]} { set owner OBS; set layer ""; continue }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {$owner ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> xl yl xh yh]} {
      set rect {}
      foreach figure [list $xl $yl $xh $yh] { lappend rect [expr {round($figure * 1000)}] }
      if {$layer eq "mcon"} { dict with cells $macro { lappend contacts [list $rect $owner] } }
      if {$layer eq "li1" && $owner ne "OBS"} { dict with cells $macro { lappend li1 [list $rect $owner] } }
    }
  }
  return $cells
}

proc overlaps {first second} {
  lassign $first axl ayl axh ayh
  lassign $second bxl byl bxh byh
  expr {$axl < $bxh && $axh > $bxl && $ayl < $byh && $ayh > $byl}
}

# Check the added contacts against the cell GDS: every contact of a kept cell is shown, and each one
# added lies in the li1 of the signal pin's port that takes it, or overlaps no signal pin's li1 as an
# obstruction
proc check_contacts {where old new table} {
  set gds [dict create]
  foreach line [read_lines $table] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 5 || [lsearch -not -regexp [lrange $fields 1 end] {^-?[0-9]+$}] >= 0} {
      problem "$table holds no contact row: $line"
      return
    }
    dict lappend gds [lindex $fields 0] [lrange $fields 1 end]
  }
  if {![dict size $gds]} {
    problem "$table holds no contacts"
    return
  }
  set kit [lef_cells $old]
  set ports 0
  set obstructions 0
  dict for {macro cell} [lef_cells $new] {
    set before {}
    foreach entry [dict get $kit $macro contacts] { lappend before [lindex $entry 0] }
    set shown {}
    foreach entry [dict get $cell contacts] {
      lassign $entry rect owner
      lappend shown $rect
      if {$rect in $before} continue
      if {![dict exists $gds $macro] || $rect ni [dict get $gds $macro]} {
        problem "$where: $macro has an added contact at $rect that its layout lacks"
        continue
      }
      set signal_li1 {}
      foreach li1 [dict get $cell li1] {
        lassign $li1 li1_rect li1_owner
        if {[lindex $li1_owner 1] ni {POWER GROUND} && [overlaps $rect $li1_rect]} { lappend signal_li1 $li1_owner }
      }
      if {$owner eq "OBS"} {
        if {[llength $signal_li1]} { problem "$where: $macro has an obstruction at $rect under the li1 of [lindex $signal_li1 0 0]" }
        incr obstructions
      } elseif {[lindex $owner 1] in {POWER GROUND} || $owner ni $signal_li1} {
        problem "$where: $macro/[lindex $owner 0] has an added contact at $rect outside its port's li1"
      } else {
        incr ports
      }
    }
    if {![dict exists $gds $macro]} continue
    foreach rect [lsort -unique [dict get $gds $macro]] {
      if {$rect ni $shown} { problem "$where: $macro leaves out its layout's contact at $rect" }
    }
  }
  puts "check_kit: $where, $ports contacts added to ports and $obstructions as obstructions, every contact of the cell layouts shown"
}

set old_lef [read_lines $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
foreach where {lef platform/lef} {
  check_stripped $where/sky130_fd_sc_hd_merged.lef $old_lef [read_lines $copy/$where/sky130_fd_sc_hd_merged.lef] $lef_macro lef_macro_end \
    [expr {$contacts_table ne "" ? "contact_line" : ""}]
}

if {$contacts_table ne ""} {
  foreach where {lef platform/lef} {
    check_contacts $where/sky130_fd_sc_hd_merged.lef $old_lef [read_lines $copy/$where/sky130_fd_sc_hd_merged.lef] $contacts_table
  }
}

# Compare two files line by line, where judge names the lines that must be scaled
proc check_lines {where old new judge} {
  if {[llength $old] != [llength $new]} {
    problem "$where: [llength $new] lines where the kit has [llength $old]"
    return
  }
  set scaled 0
  set state {}
  for {set i 0} {$i < [llength $old]} {incr i} {
    set line [lindex $old $i]
    set spans [$judge $line state]
    set changed [lindex $new $i]
    if {![llength $spans]} {
      if {$changed ne $line} { problem "$where:[expr {$i + 1}] changed: $changed" }
      continue
    }
    set old_tokens [regexp -all -inline {\S+} $line]
    set new_tokens [regexp -all -inline {\S+} $changed]
    if {[llength $old_tokens] != [llength $new_tokens]} {
      problem "$where:[expr {$i + 1}] has other fields: $changed"
      continue
    }

    # Put the copy's figures into the kit's line, which must then give the copy's line
    set rebuilt $line
    set positions [regexp -all -indices -inline {\S+} $line]
    for {set k [expr {[llength $positions] - 1}]} {$k >= 0} {incr k -1} {
      if {$k ni $spans} continue
      check_scaled $where:[expr {$i + 1}] [lindex $old_tokens $k] [lindex $new_tokens $k]
      set rebuilt [string replace $rebuilt {*}[lindex $positions $k] [lindex $new_tokens $k]]
      incr scaled
    }
    if {$rebuilt ne $changed} { problem "$where:[expr {$i + 1}] changed beyond its capacitance: $changed" }
  }
  if {!$scaled} { problem "$where: no capacitance found" }
  puts "check_kit: $where, $scaled capacitances checked, every other line as in the kit"
}

# Capacitance fields of a technology LEF line: the figure of CPERSQDIST or EDGECAPACITANCE in a routing layer
proc tlef_fields {line state_name} {
  upvar $state_name state
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} { set state [list $layer 0]; return {} }
  if {![llength $state]} { return {} }
  lassign $state layer routing
  if {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} { set state [list $layer 1]; return {} }
  if {[regexp "^END\\s+$layer\\s*$" $line]} { set state {}; return {} }
  if {!$routing} { return {} }
  if {[regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+\S+\s*;} $line]} { return 2 }
  if {[regexp {^\s*EDGECAPACITANCE\s+\S+\s*;} $line]} { return 1 }
  return {}
}

# Capacitance fields of an extraction rules line: coupling and fringe of a row in a capacitance table
proc rules_fields {line state_name} {
  upvar $state_name state
  if {[regexp {^Metal\s+\d+\s+([A-Z]+)} $line -> kind]} { set state [list $kind 0]; return {} }
  if {[string match "DIST count *" $line]} { lset state 1 1; return {} }
  if {$line eq "END DIST"} { lset state 1 0; return {} }
  if {![llength $state] || ![lindex $state 1]} { return {} }
  if {[lindex $state 0] eq "RESOVER"} { return {} }
  if {[lindex $state 0] ni {OVER UNDER DIAGUNDER OVERUNDER}} {
    problem "rules row in a table of kind [lindex $state 0]: $line"
    return {}
  }
  return {1 2}
}

# Capacitance fields of a setRC line: the figure after -capacitance
proc set_rc_fields {line state_name} {
  if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} { return {} }
  set tokens [regexp -all -inline {\S+} $line]
  set at [lsearch -exact $tokens -capacitance]
  if {$at < 0} { return {} }
  return [expr {$at + 1}]
}

# Check the technology LEF, the extraction rules and setRC
set old_tlef [read_lines $platform_dir/lef/sky130_fd_sc_hd.tlef]
foreach where {lef platform/lef} {
  check_lines $where/sky130_fd_sc_hd.tlef $old_tlef [read_lines $copy/$where/sky130_fd_sc_hd.tlef] tlef_fields
}
foreach rules {max nom min} {
  set name rules.openrcx.sky130A.$rules.calibre
  check_lines rcx/$name [read_lines $rules_dir/$name] [read_lines $copy/rcx/$name] rules_fields
}
check_lines platform/rcx_patterns.rules [read_lines $platform_dir/rcx_patterns.rules] [read_lines $copy/platform/rcx_patterns.rules] rules_fields
check_lines platform/setRC.tcl [read_lines $platform_dir/setRC.tcl] [read_lines $copy/platform/setRC.tcl] set_rc_fields

# Check the don't-use list: the platform's lines, then the banned cells and nothing else
set old [read_lines $platform_dir/config.mk]
set new [read_lines $copy/platform/config.mk]
if {[lrange $new 0 [llength $old]-2] ne [lrange $old 0 end-1]} {
  problem "platform/config.mk: the platform's own lines changed"
} elseif {$capacitance_only} {
  if {$new ne $old} { problem "platform/config.mk: lines added in a capacitance-only copy" }
} else {
  set added [join [lrange $new [llength $old]-1 end] \n]
  set names {}
  set words [regexp -all -inline {\S+} [string map {"\\\n" " "} $added]]
  if {[join [lrange $words 0 3]] ne "# Cells banned by" || [lsearch -exact $words +=] < 0
      || [lindex $words [lsearch -exact $words +=]-1] ne "DONT_USE_CELLS"} {
    problem "platform/config.mk: the added lines are no DONT_USE_CELLS entry"
  }
  set names [lsort [lrange $words [lsearch -exact $words +=]+1 end]]
  if {$names ne $banned_cells} { problem "platform/config.mk: DONT_USE_CELLS adds $names" }
  puts "check_kit: platform/config.mk, [llength $names] banned cells added to DONT_USE_CELLS"
}

# List a tree's files, with links taken as files
proc tree_files {dir {prefix ""}} {
  set files {}
  foreach path [lsort [glob -nocomplain -directory $dir * .*]] {
    if {[file tail $path] in {. ..}} continue
    set name $prefix[file tail $path]
    if {[file isdirectory $path]} {
      lappend files {*}[tree_files $path $name/]
    } else {
      lappend files $name
    }
  }
  return $files
}

proc same_file {first second} {
  set a [open $first rb]
  set b [open $second rb]
  set same 1
  while {$same} {
    set x [read $a 1048576]
    set y [read $b 1048576]
    if {$x ne $y} { set same 0 }
    if {$x eq "" || [eof $a]} break
  }
  if {$same && [read $b 1] ne ""} { set same 0 }
  close $a
  close $b
  return $same
}

# Check the layout of the copy, and that every file left alone is the kit's
set updated {config.mk setRC.tcl rcx_patterns.rules lef/sky130_fd_sc_hd.tlef lef/sky130_fd_sc_hd_merged.lef}
foreach path [glob -directory $platform_dir/lib *.lib] { lappend updated lib/[file tail $path] }
set platform_files [tree_files $platform_dir]
set expected {}
foreach corner $corners { lappend expected lib/sky130_fd_sc_hd__$corner.lib }
lappend expected lef/sky130_fd_sc_hd.tlef lef/sky130_fd_sc_hd_merged.lef
foreach rules {max nom min} { lappend expected rcx/rules.openrcx.sky130A.$rules.calibre }
foreach name $platform_files { lappend expected platform/$name }
set present [tree_files $copy]
foreach name $expected {
  if {$name ni $present} { problem "$name is missing from the copy" }
}
foreach name $present {
  if {$name ni $expected} { problem "$name is not in the agreed layout" }
}
set untouched 0
foreach name $platform_files {
  if {$name in $updated || ![file exists $copy/platform/$name]} continue
  if {[file type $copy/platform/$name] eq "link"} { problem "platform/$name is a link" }
  if {![same_file $platform_dir/$name $copy/platform/$name]} { problem "platform/$name differs from the platform's" }
  incr untouched
}
puts "check_kit: [llength $present] files in the agreed layout, $untouched platform files as in the flow"

if {$problems} {
  puts "check_kit: FAIL, $problems problems"
  exit 1
}
puts "check_kit: pass"
