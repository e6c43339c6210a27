# Foundry kit update

set root [file dirname [file dirname [file normalize [info script]]]]
set out [file join $root build kit_update]
set capacitance_only 0
set contacts_table ""
foreach {option value} $argv {
  switch -- $option {
    -out { set out [file normalize $value] }
    -capacitance_only { set capacitance_only [string is true -strict $value] }
    -contacts { set contacts_table [file normalize $value] }
    default { error "kit_update: unknown option $option (use -out DIR, -capacitance_only 0|1, -contacts TABLE)" }
  }
}

set kit_dir [file join $::env(PDK_ROOT) sky130A]
set lib_dir [file join $kit_dir libs.ref sky130_fd_sc_hd lib]
set rules_dir [file join $kit_dir libs.tech openlane]
set platform_dir [file join $::env(FLOW_HOME) platforms sky130hd]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set factor_percent 108

# Refuse to write into the kit, the flow or the committed tree
set out [file normalize $out]
foreach {place name} [list $kit_dir "the kit" $::env(FLOW_HOME) "the flow" $root "the repository"] {
  set place [file normalize $place]
  if {$out eq $place || [string first $place/ $out] == 0} {
    if {$name eq "the repository" && [string first [file normalize $root/build]/ $out] == 0} continue
    error "kit_update: $out lies in $name"
  }
}

# Replace only an earlier copy, never a folder that holds anything else
foreach path [glob -nocomplain -tails -directory $out *] {
  if {$path ni {lib lef rcx platform}} { error "kit_update: $out holds $path, so it is no kit copy" }
}

proc read_text {path} {
  set file [open $path rb]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set file [open $path wb]
  puts -nonewline $file $text
  close $file
}

# Scale a printed figure by factor_percent in decimal, so the product is exact and keeps the
# figure's own exponent
proc scale_figure {text} {
  if {![regexp {^([-+]?)([0-9]*)(?:\.([0-9]*))?([eE][-+]?[0-9]+)?$} $text -> sign whole fraction exponent]} {
    error "kit_update: '$text' is no figure"
  }
  set digits [string trimleft $whole$fraction 0]
  if {$digits eq ""} { set digits 0 }
  set places [expr {[string length $fraction] + 2}]
  set product [expr {$digits * $::factor_percent}]
  set product [string repeat 0 [expr {max(0, $places + 1 - [string length $product])}]]$product
  set head [string range $product 0 end-$places]
  set tail [string trimright [string range $product end-[expr {$places - 1}] end] 0]
  if {$tail ne ""} { set head $head.$tail }
  return $sign$head$exponent
}

proc banned {name} {
  foreach pattern $::banned_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Drop banned cell groups from Liberty, counting braces outside quoted strings
proc strip_liberty {text} {
  set kept {}
  set removed {}
  set depth 0
  foreach line [split $text \n] {
    if {$depth > 0} {
      regsub -all {"[^"]*"} $line {} bare
      incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
      continue
    }
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $line -> name] && [banned $name]} {
      lappend removed $name
      regsub -all {"[^"]*"} $line {} bare
      set depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
      continue
    }
    lappend kept $line
  }
  if {$depth != 0} { error "kit_update: Liberty ends inside a removed cell" }
  list [join $kept \n] $removed
}

# Drop banned MACRO blocks from LEF
proc strip_lef {text} {
  set kept {}
  set removed {}
  set skipping ""
  foreach line [split $text \n] {
    if {$skipping ne ""} {
      if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $skipping} { set skipping "" }
      continue
    }
    if {[regexp {^\s*MACRO\s+(\S+)\s*$} $line -> name] && [banned $name]} {
      lappend removed $name
      set skipping $name
      continue
    }
    lappend kept $line
  }
  if {$skipping ne ""} { error "kit_update: LEF ends inside MACRO $skipping" }
  list [join $kept \n] $removed
}

# Read the cell contacts that scripts/cell_contacts.py writes from the cell GDS, in nanometres
proc read_contacts {path} {
  set contacts [dict create]
  foreach line [split [read_text $path] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 5 || [lsearch -not -regexp [lrange $fields 1 end] {^-?[0-9]+$}] >= 0} {
      error "kit_update: $path holds no contact row: $line"
    }
    dict lappend contacts [lindex $fields 0] [lrange $fields 1 end]
  }
  if {![dict size $contacts]} { error "kit_update: no contacts in $path" }
  return $contacts
}

proc overlaps {first second} {
  lassign $first axl ayl axh ayh
  lassign $second bxl byl bxh byh
  expr {$axl < $bxh && $axh > $bxl && $ayl < $byh && $ayh > $byl}
}

# Add each contact of the cell GDS that a MACRO leaves out. One under a signal pin's li1 joins that
# port, as the kit shows such contacts on other ports; any other becomes an mcon obstruction.
# Without them the router sees no contact there and may draw its own beside it, which merges
# with the cell's into one mcon longer than the rule allows.
proc add_contacts {text contacts} {
  set lines [split $text \n]
  set inserts {}
  set added_ports {}
  set added_obs {}
  set macro ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^MACRO\s+(\S+)\s*$} $line -> macro]} {
      set shown {}
      set ports {}
      set pin ""
      set section ""
      set obs_mcon_end -1
      set obs_end -1
      continue
    }
    if {$macro eq ""} continue
    if {[regexp {^  PIN\s+(\S+)\s*$} $line -> pin]} {
      set use SIGNAL
      set section pin
      continue
    }
    if {[regexp {^  OBS\s*$} $line]} {
      set section obs
      set layer ""
      continue
    }
    if {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} continue
    if {$section eq "pin" && [regexp {^\s*PORT\s*$} $line]} {
      set section port
      set layer ""
      set li1 {}
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {$section in {port obs} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> xl yl xh yh]} {
      set rect {}
      foreach figure [list $xl $yl $xh $yh] { lappend rect [expr {round($figure * 1000)}] }
      if {$layer eq "mcon"} { lappend shown $rect }
      if {$layer eq "li1" && $section eq "port"} { lappend li1 $rect }
      if {$layer eq "mcon" && $section eq "obs"} { set obs_mcon_end $index }
      continue
    }
    if {$section eq "port" && [regexp {^\s*END\s*$} $line]} {
      lappend ports [list $pin $use $index $li1]
      set section pin
      continue
    }
    if {$section eq "obs" && [regexp {^  END\s*$} $line]} {
      set obs_end $index
      set section ""
      continue
    }
    if {$line ne "END $macro"} continue

    # Place the contacts that the MACRO leaves out
    set cell $macro
    set macro ""
    if {![dict exists $contacts $cell]} continue
    foreach contact [lsort -unique [dict get $contacts $cell]] {
      if {$contact in $shown} continue
      set port ""
      foreach entry $ports {
        lassign $entry pin_name pin_use end li1
        if {$pin_use in {POWER GROUND}} continue
        foreach rect $li1 {
          if {[overlaps $contact $rect]} { set port $entry; break }
        }
        if {$port ne ""} break
      }
      set figures {}
      foreach value $contact { lappend figures [expr {$value / 1000.0}] }
      if {$port ne ""} {
        lassign $port pin_name pin_use end
        lappend inserts [list $end [list "      LAYER mcon ;" [format "        RECT %.6f %.6f %.6f %.6f ;" {*}$figures]]]
        lappend added_ports $cell/$pin_name
      } elseif {$obs_mcon_end >= 0} {
        lappend inserts [list [expr {$obs_mcon_end + 1}] [list [format "      RECT %.6f %.6f %.6f %.6f ;" {*}$figures]]]
        lappend added_obs $cell
      } elseif {$obs_end >= 0} {
        lappend inserts [list $obs_end [list "    LAYER mcon ;" [format "      RECT %.6f %.6f %.6f %.6f ;" {*}$figures]]]
        lappend added_obs $cell
      } else {
        error "kit_update: $cell leaves out a contact at $contact and has no OBS to take it"
      }
    }
  }

  # Insert from the end, so that earlier line numbers hold
  foreach insert [lsort -integer -decreasing -index 0 [lreverse $inserts]] {
    lassign $insert at new_lines
    set lines [linsert $lines $at {*}$new_lines]
  }
  list [join $lines \n] $added_ports $added_obs
}

# Scale CPERSQDIST and EDGECAPACITANCE in the routing layers of a technology LEF
proc scale_tlef {text} {
  set lines [split $text \n]
  set layer ""
  set routing 0
  set changed 0
  set layers 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$layer eq "" && [regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
      set routing 0
      set found {}
      continue
    }
    if {$layer eq ""} continue
    if {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} { set routing 1 }
    if {[regexp "^END\\s+[string map {. \\.} $layer]\\s*$" $line]} {
      if {$routing} {
        if {[lsort $found] ne {CPERSQDIST EDGECAPACITANCE}} {
          error "kit_update: routing layer $layer has [join $found { and }] of CPERSQDIST and EDGECAPACITANCE"
        }
        incr layers
      }
      set layer ""
      continue
    }
    if {!$routing} continue
    if {[regexp -indices {^\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;} $line -> span]} {
      lappend found [expr {[string match *CPERSQDIST* $line] ? "CPERSQDIST" : "EDGECAPACITANCE"}]
      set figure [string range $line {*}$span]
      lset lines $index [string replace $line {*}$span [scale_figure $figure]]
      incr changed
    }
  }
  list [join $lines \n] $changed $layers
}

# OpenRCX rules, as in the kit's *.calibre files. A table starts at "Metal N KIND", and each
# "DIST count C width W" block holds C rows of four columns up to "END DIST". In the OVER, UNDER,
# DIAGUNDER and OVERUNDER tables a row is spacing, coupling capacitance, fringe capacitance and
# resistance (um, pF/um, pF/um, ohm/um), so columns 2 and 3 are scaled. RESOVER tables are the
# resistance model, whose first two columns are spacings, and stay as they are.
proc scale_rules {text} {
  set lines [split $text \n]
  set kind ""
  set rows -1
  set changed 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^Metal\s+\d+\s+([A-Z]+)} $line -> kind]} continue
    if {[regexp {^DIST count (\d+) width \S+$} $line -> count]} {
      set rows 0
      continue
    }
    if {$line eq "END DIST"} {
      if {$rows != $count} { error "kit_update: line [expr {$index + 1}] ends a table of $count rows after $rows" }
      set rows -1
      continue
    }
    if {$rows < 0} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || [join $fields " "] ne $line} {
      error "kit_update: line [expr {$index + 1}] is no table row: $line"
    }
    incr rows
    if {$kind eq "RESOVER"} continue
    if {$kind ni {OVER UNDER DIAGUNDER OVERUNDER}} { error "kit_update: line [expr {$index + 1}] is in a table of kind '$kind'" }
    lset fields 1 [scale_figure [lindex $fields 1]]
    lset fields 2 [scale_figure [lindex $fields 2]]
    lset lines $index [join $fields " "]
    incr changed
  }
  if {$rows >= 0} { error "kit_update: rules end inside a table" }
  list [join $lines \n] $changed
}

# Scale -capacitance of set_layer_rc and set_wire_rc. set_wire_rc -layer without a figure takes
# the layer's own, so it follows set_layer_rc.
proc scale_set_rc {text} {
  set lines [split $text \n]
  set changed 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^\s*set_(?:layer|wire)_rc\s} $line]} continue
    if {[regexp -indices {\s-capacitance\s+(\S+)} $line -> span]} {
      lset lines $index [string replace $line {*}$span [scale_figure [string range $line {*}$span]]]
      incr changed
    }
  }
  list [join $lines \n] $changed
}

# Copy a tree, following links, so that the copy stands alone
proc copy_tree {from to} {
  file mkdir $to
  foreach path [glob -nocomplain -directory $from * .*] {
    if {[file tail $path] in {. ..}} continue
    set target [file join $to [file tail $path]]
    if {[file isdirectory $path]} {
      copy_tree $path $target
    } else {
      set source $path
      while {[file type $source] eq "link"} {
        set source [file join [file dirname $source] [file readlink $source]]
      }
      file copy -force $source $target
    }
  }
}

# Read the banned patterns
set banned_patterns {}
foreach line [split [read_text [file join $root kit banned_cells.txt]] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend banned_patterns $line
}
if {$capacitance_only} {
  set banned_patterns {}
  puts "kit_update: capacitance only, into $out"
} else {
  puts "kit_update: banning [llength $banned_patterns] cell patterns and scaling wire capacitance, into $out"
}

set work $out.partial
file delete -force $work
file mkdir $work

# Strip the cell Liberty of each corner
set banned_cells {}
foreach corner $corners {
  set name sky130_fd_sc_hd__$corner.lib
  lassign [strip_liberty [read_text [file join $lib_dir $name]]] text removed
  write_text [file join $work lib $name] $text
  puts "kit_update: lib/$name, [llength $removed] cells removed"
  lappend banned_cells {*}$removed
}
set banned_cells [lsort -unique $banned_cells]
if {!$capacitance_only} {
  foreach pattern $banned_patterns {
    if {[lsearch -glob $banned_cells $pattern] < 0} { error "kit_update: no kit cell matches $pattern" }
  }
}

# Strip the cell LEF and scale the technology LEF
lassign [strip_lef [read_text [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]]] text removed
if {[lsort $removed] ne $banned_cells} {
  error "kit_update: LEF removed [lsort $removed], Liberty $banned_cells"
}
set contact_note ""
if {$contacts_table ne ""} {
  lassign [add_contacts $text [read_contacts $contacts_table]] text added_ports added_obs
  set contact_note ", [llength $added_ports] contacts added to ports and [llength $added_obs] as obstructions"
  foreach name [lsort -unique $added_ports] {
    puts "kit_update: contact added to a port of $name"
  }
}
write_text [file join $work lef sky130_fd_sc_hd_merged.lef] $text
puts "kit_update: lef/sky130_fd_sc_hd_merged.lef, [llength $removed] macros removed$contact_note"
lassign [scale_tlef [read_text [file join $platform_dir lef sky130_fd_sc_hd.tlef]]] text changed layers
write_text [file join $work lef sky130_fd_sc_hd.tlef] $text
puts "kit_update: lef/sky130_fd_sc_hd.tlef, $changed capacitances scaled on $layers routing layers"

# Scale the extraction rules
foreach rules {max nom min} {
  set name rules.openrcx.sky130A.$rules.calibre
  lassign [scale_rules [read_text [file join $rules_dir $name]]] text changed
  write_text [file join $work rcx $name] $text
  puts "kit_update: rcx/$name, $changed rows scaled"
}

# Copy the platform and put the updated files in place
set platform $work/platform
copy_tree $platform_dir $platform
file copy -force $work/lef/sky130_fd_sc_hd.tlef $work/lef/sky130_fd_sc_hd_merged.lef $platform/lef
foreach path [glob -directory $platform_dir/lib *.lib] {
  lassign [strip_liberty [read_text $path]] text removed
  write_text $platform/lib/[file tail $path] $text
  puts "kit_update: platform/lib/[file tail $path], [llength $removed] cells removed"
}
lassign [scale_set_rc [read_text $platform_dir/setRC.tcl]] text changed
write_text $platform/setRC.tcl $text
puts "kit_update: platform/setRC.tcl, $changed capacitances scaled"
lassign [scale_rules [read_text $platform_dir/rcx_patterns.rules]] text changed
write_text $platform/rcx_patterns.rules $text
puts "kit_update: platform/rcx_patterns.rules, $changed rows scaled"

# Add the banned cells to the platform's don't-use list
if {[llength $banned_cells]} {
  set text [read_text $platform_dir/config.mk]
  if {[string index $text end] ne "\n"} { append text \n }
  append text "\n# Cells banned by the kit update\nexport DONT_USE_CELLS += \\\n"
  append text "    [join $banned_cells " \\\n    "]\n"
  write_text $platform/config.mk $text
  puts "kit_update: platform/config.mk, [llength $banned_cells] cells added to DONT_USE_CELLS"
}

# Replace the previous copy
file delete -force $out
file rename $work $out
puts "kit_update: done, $out"
