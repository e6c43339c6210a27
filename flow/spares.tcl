# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set spare_dir [file dirname [file normalize [info script]]]
set um [expr {round($dbu)}]

# Refuse a database that holds spares already
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] exists already" }
}

# Look up the masters, none of them banned by the kit update
set banned {}
set file [open [file join [file dirname $spare_dir] kit banned_cells.txt]]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend banned $line }
}
close $file
if {![llength $banned]} { error "spares: the banned cell list is empty" }
set channel_cells {nand2_1 nand2_2 nor2_1 nor2_2 xor2_1 inv_1 inv_2 inv_4 buf_8 mux2_1 sdfxtp_1 sdlclkp_1 conb_1}
set cluster_cells [concat $channel_cells {a21oi_2 o21ai_2 mux2_2 sdfxtp_2}]
foreach cell $cluster_cells {
  set master [$db findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} { error "spares: no master sky130_fd_sc_hd__$cell" }
  foreach pattern $banned {
    if {[string match $pattern [$master getName]]} { error "spares: [$master getName] is banned by the kit update" }
  }
  dict set masters $cell $master
}

# Count the placed instances, taps, fill and decap aside
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] ni {CORE BLOCK} || [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} continue
  incr placed
}
# The clock tree, repair and antenna cells still to come add about a third: release 1.0 grew from
# 18,650 synthesized to 25,223 placed instances, and release 1.1 from 18,958 to 25,536
set growth $::env(SPARE_GROWTH)
set budget [expr {round(0.01 * $placed * $growth)}]
puts "spares: $placed placed instances besides taps, fill and decap, about [expr {round($placed * $growth)}] final, so a budget of $budget spare cells"

# Find each flop's clock port through buffers, inverters and clock gates
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *dlclkp* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+)_\d+$} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {__s?df} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  set port [spare_clock_port [$clock getNet]]
  if {$port eq ""} continue
  set box [$inst getBBox]
  dict set flops [$inst getName] [list [$box xCenter] [$box yCenter] $port]
}
set domains [lsort -unique [lmap {name flop} $flops { lindex $flop 2 }]]
if {[llength $domains] < 2} { error "spares: flops found on [llength $domains] clock ports only: $domains" }
foreach domain $domains {
  set count [llength [lsearch -all -index 2 [dict values $flops] $domain]]
  puts "spares: $count flops on $domain"
}

# Measure Manhattan distances in dbu
proc spare_distance {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
proc spare_near {flops x y radius {domain ""}} {
  set found {}
  dict for {name flop} $flops {
    lassign $flop fx fy port
    if {($domain eq "" || $port eq $domain) && [spare_distance $x $y $fx $fy] <= $radius} { lappend found $name }
  }
  return $found
}
proc spare_closer {flops x y first second} {
  lassign [dict get $flops $first] x1 y1
  lassign [dict get $flops $second] x2 y2
  expr {[spare_distance $x $y $x1 $y1] - [spare_distance $x $y $x2 $y2]}
}
proc spare_majority {flops names} {
  set counts {}
  foreach name $names { dict incr counts [lindex [dict get $flops $name] 2] }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

# Find the register file's read data and status copy registers
set read_data [lsearch -all -inline -regexp [dict keys $flops] {^u_register_file\.apb_prdata\y}]
set status_copy [lsearch -all -inline -regexp [dict keys $flops] {^u_register_file\.status_copy\y}]
if {![llength $read_data]} { error "spares: no register file read data registers (u_register_file.apb_prdata)" }
if {![llength $status_copy]} { error "spares: no register file status copy registers (u_register_file.status_copy)" }
puts "spares: [llength $read_data] read data and [llength $status_copy] status copy registers on\
  [spare_majority $flops [concat $read_data $status_copy]]"

# Find the output registers back from the out_* ports, and the input registers forward from the
# in_* ports, through buffers and inverters
set repeater {__(buf|inv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
set out_registers {}
set port_places {}
foreach bterm [$block getBTerms] {
  if {![string match out_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {$found} { lappend port_places $x $y }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[dict exists $flops [$driver getName]]} {
      dict set out_registers [$driver getName] [list $x $y]
      break
    }
    if {![regexp $repeater [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}
set in_registers {}
foreach bterm [$block getBTerms] {
  if {![string match in_* [$bterm getName]]} continue
  set nets [list [$bterm getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    if {$net eq "NULL" || $depth > 8} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $flops [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        dict set in_registers [$inst getName] 1
      } elseif {[$iterm isInputSignal] && [regexp $repeater [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] [expr {$depth + 1}] }
        }
      }
    }
  }
}
if {![dict size $out_registers]} { error "spares: no register drives an out_* port" }
if {![dict size $in_registers]} { error "spares: no register takes an in_* port" }
set near_port 0
dict for {name place} $out_registers {
  lassign [dict get $flops $name] x y
  if {[spare_distance $x $y {*}$place] <= 150 * $um} { incr near_port }
}
puts "spares: [dict size $out_registers] output registers, $near_port of them within 150 um of their port;\
  [dict size $in_registers] input registers"

# Cover the read data and status copy registers with groups. A register is covered within 70 um of
# the group's point, because the group's flop may stand 20 um from the point and 5 um beyond its
# register, which leaves 5 um of the 100 um reach for legalization.
set groups {}
set cover [expr {70 * $um}]
set uncovered [concat $read_data $status_copy]
while {[llength $uncovered]} {
  set best {}
  foreach candidate $uncovered {
    lassign [dict get $flops $candidate] cx cy
    set reached [lmap name $uncovered {
      lassign [dict get $flops $name] x y
      expr {[spare_distance $cx $cy $x $y] <= $cover ? $name : [continue]}
    }]
    if {[llength $reached] > [llength [lindex $best 1]]} { set best [list $candidate $reached] }
  }
  lassign $best centre reached
  lassign [dict get $flops $centre] x y
  lappend groups [list "read data" "beside $centre" [spare_majority $flops $reached] $x $y]
  set uncovered [lmap name $uncovered { expr {$name in $reached ? [continue] : $name} }]
}

# Put one group at the register nearest the middle of the output registers, and one at the middle of
# the input registers
proc spare_middle {flops names} {
  set xs [lsort -integer [lmap name $names { lindex [dict get $flops $name] 0 }]]
  set ys [lsort -integer [lmap name $names { lindex [dict get $flops $name] 1 }]]
  set mx [lindex $xs [expr {[llength $xs] / 2}]]
  set my [lindex $ys [expr {[llength $ys] / 2}]]
  set best ""
  set best_distance Inf
  foreach name $names {
    lassign [dict get $flops $name] x y
    if {[spare_distance $x $y $mx $my] < $best_distance} {
      set best $name
      set best_distance [spare_distance $x $y $mx $my]
    }
  }
  return $best
}
foreach {kind names} [list output [dict keys $out_registers] input [dict keys $in_registers]] {
  set centre [spare_middle $flops $names]
  lassign [dict get $flops $centre] x y
  lappend groups [list $kind "beside $centre" [spare_majority $flops $names] $x $y]
}

# Size the channel groups from what the cluster groups leave of the budget
set cluster_count [llength $groups]
set channel_budget [expr {$budget - $cluster_count * [llength $cluster_cells]}]
set channel_count [expr {round(double($channel_budget) / [llength $channel_cells])}]
if {$channel_count < 1} {
  error "spares: $cluster_count cluster groups of [llength $cluster_cells] cells leave $channel_budget of $budget cells for the channels"
}

# Merge the SRAM boxes into columns and rows
proc spare_merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros $inst
  lappend macro_x [list [$box xMin] [$box xMax]]
  lappend macro_y [list [$box yMin] [$box yMax]]
}
if {![llength $macros]} { error "spares: no SRAMs in the database" }
set columns [spare_merge $macro_x]
set rows [spare_merge $macro_y]
set core [$block getCoreArea]

# Name the channels between the columns, the rows and the core's edges, and the logic beside each SRAM
proc spare_gaps {spans low high} {
  set result {}
  foreach span $spans {
    lappend result [list $low [lindex $span 0]]
    set low [lindex $span 1]
  }
  lappend result [list $low $high]
}
set channels {}
set index 0
foreach span [spare_gaps $columns [$core xMin] [$core xMax]] {
  set name [expr {$index == 0 ? "west edge" : $index == [llength $columns] ? "east edge" : "column channel $index"}]
  lappend channels [list $name x [lindex $span 0] [$core yMin] [lindex $span 1] [$core yMax]]
  incr index
}
set index 0
foreach span [spare_gaps $rows [$core yMin] [$core yMax]] {
  set name [expr {$index == 0 ? "south edge" : $index == [llength $rows] ? "north edge" : "row channel $index"}]
  lappend channels [list $name y [$core xMin] [lindex $span 0] [$core xMax] [lindex $span 1]]
  incr index
}
foreach column $columns {
  foreach row $rows {
    lassign $column xl xh
    lassign $row yl yh
    set name "logic area"
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$box xCenter] >= $xl && [$box xCenter] < $xh && [$box yCenter] >= $yl && [$box yCenter] < $yh} {
        set name "logic beside [$macro getName]"
      }
    }
    lappend channels [list $name area $xl $yl $xh $yh]
  }
}

# Share the logic cells out among the channels
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend logic [list [$box xCenter] [$box yCenter]]
}
set members {}
set total 0
foreach channel $channels {
  lassign $channel name axis xl yl xh yh
  set found [lmap cell $logic {
    lassign $cell x y
    expr {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh ? $cell : [continue]}
  }]
  if {[llength $found]} {
    dict set members $name [list $channel $found]
    incr total [llength $found]
  }
}

# Give the channels their groups one at a time, each to the channel with the most cells per group
# held, counting the cluster groups that stand in it
dict for {name entry} $members {
  lassign [lindex $entry 0] name axis xl yl xh yh
  dict set held $name [llength [lmap group $groups {
    lassign $group kind where domain x y
    expr {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh ? 1 : [continue]}
  }]]
  dict set groups_of $name 0
}
for {set given 0} {$given < $channel_count} {incr given} {
  set best ""
  set best_ratio -1
  dict for {name entry} $members {
    set ratio [expr {double([llength [lindex $entry 1]]) / ([dict get $held $name] + [dict get $groups_of $name] + 1)}]
    if {$ratio > $best_ratio} {
      set best $name
      set best_ratio $ratio
    }
  }
  dict incr groups_of $best
}

# Spread each channel's groups evenly along it, each at the logic cell nearest its stretch's centre
set channel_groups {}
dict for {name entry} $members {
  set count [dict get $groups_of $name]
  if {!$count} continue
  lassign $entry channel found
  set axis [lindex $channel 1]
  set xs [lsort -integer [lmap cell $found { lindex $cell 0 }]]
  set ys [lsort -integer [lmap cell $found { lindex $cell 1 }]]
  if {$axis eq "area"} {
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? "x" : "y"}]
  }
  set along [expr {$axis eq "x" ? $ys : $xs}]
  set across [expr {$axis eq "x" ? $xs : $ys}]
  set across [lindex $across [expr {[llength $across] / 2}]]
  set low [lindex $along 0]
  set high [lindex $along end]
  for {set stretch 0} {$stretch < $count} {incr stretch} {
    set target [expr {$low + ($stretch + 0.5) * ($high - $low) / $count}]
    lassign [expr {$axis eq "x" ? [list $across $target] : [list $target $across]}] tx ty
    set best {}
    set best_distance Inf
    foreach cell $found {
      set distance [spare_distance {*}$cell $tx $ty]
      if {$distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lassign $best x y
    set nearby [spare_near $flops $x $y [expr {150 * $um}]]
    if {![llength $nearby]} { set nearby [lrange [lsort -command [list spare_closer $flops $x $y] [dict keys $flops]] 0 9] }
    lappend channel_groups [list channel $name [spare_majority $flops $nearby] $x $y]
  }
}
set groups [concat $channel_groups $groups]

# Pick each group's flop spot among registers of its domain: of the domain's registers within reach of
# the group's point (20 um for a cluster group, 150 um for a channel group), the one with the most
# registers of the domain within 50 um. The tree builder clusters sinks within 150 um, so a dense
# spot keeps a leaf of that domain close after the tree is built.
set dense [expr {50 * $um}]
set spots {}
foreach group $groups {
  lassign $group kind where domain x y
  set reach [expr {($kind eq "channel" ? 150 : 20) * $um}]
  set candidates [spare_near $flops $x $y $reach $domain]
  if {![llength $candidates]} {
    if {$kind ne "channel"} { error "spares: no $domain register within [expr {$reach / $um}] um of the $kind group $where" }
    set candidates [lrange [lsort -command [list spare_closer $flops $x $y] \
      [dict keys [dict filter $flops script {name flop} { expr {[lindex $flop 2] eq $domain} }]]] 0 9]
  }
  set best {}
  foreach candidate $candidates {
    lassign [dict get $flops $candidate] cx cy
    set score [llength [spare_near $flops $cx $cy $dense $domain]]
    set distance [spare_distance $x $y $cx $cy]
    if {![llength $best] || $score > [lindex $best 1] || ($score == [lindex $best 1] && $distance < [lindex $best 2])} {
      set best [list $candidate $score $distance]
    }
  }
  lappend spots $best
}

# Check the cell count against the budget
set cell_count 0
foreach group $groups {
  incr cell_count [llength [expr {[lindex $group 0] eq "channel" ? $channel_cells : $cluster_cells}]]
}
puts [format "spares: %d groups (%d channel, %d cluster), %d cells, %.2f%% of the placed instances" \
  [llength $groups] [llength $channel_groups] $cluster_count $cell_count [expr {100.0 * $cell_count / $placed}]]

# Add the groups. The gates go in rows of up to 12 um from the group's point and the flops beside
# their spot's register. Every input and clock is tied to the group's conb_1 LO, outputs stay open.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set row_limit [expr {12 * $um}]
set spare_insts {}
set farthest {gate 0 flop 0}
foreach group $groups spot $spots index [lsearch -all $groups *] {
  lassign $group kind where domain x y
  lassign $spot register score
  set name [format spare_g%02d $index]
  set low [odb::dbNet_create $block ${name}_lo]
  set cells [expr {$kind eq "channel" ? $channel_cells : $cluster_cells}]
  lassign [dict get $flops $register] flop_x flop_y
  set flop_x [expr {$flop_x + 5 * $um}]
  set row_x 0
  set row 0
  foreach cell $cells {
    set inst [odb::dbInst_create $block [dict get $masters $cell] ${name}_$cell]
    if {$cell eq "conb_1"} {
      [$inst findITerm LO] connect $low
    } else {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect $low }
      }
    }
    set width [[$inst getMaster] getWidth]
    if {[string match sdf* $cell]} {
      set place [list $flop_x $flop_y]
      incr flop_x $width
    } else {
      if {$row_x > 0 && $row_x + $width > $row_limit} {
        set row_x 0
        incr row
      }
      set place [list [expr {$x + $row_x}] [expr {$y + $row * $row_height}]]
      incr row_x $width
    }
    $inst setOrient R0
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    set kind_of_cell [expr {[string match sdf* $cell] ? "flop" : "gate"}]
    dict set farthest $kind_of_cell [expr {max([dict get $farthest $kind_of_cell], [spare_distance $x $y {*}$place])}]
    lappend spare_insts $inst
  }
  odb::dbStringProperty_create $block $name [list $kind $domain $x $y $where]
  puts [format "spares: %s %-9s %-8s at %7.1f %7.1f um, %s; flop beside %s (%d %s registers within 50 um)" \
    $name $kind $domain [expr {$x / $dbu}] [expr {$y / $dbu}] $where $register $score $domain]
}
puts [format "spares: before legalization the farthest gate stands %.1f um and the farthest flop %.1f um from its group's point" \
  [expr {[dict get $farthest gate] / $dbu}] [expr {[dict get $farthest flop] / $dbu}]]

# Check that every read data and status copy register has a flop and a gate of drive 2 or more of a
# read data group within 100 um
set reach [expr {100 * $um}]
set missed 0
foreach register [concat $read_data $status_copy] {
  lassign [dict get $flops $register] x y
  set flop_distance Inf
  set gate_distance Inf
  foreach inst $spare_insts {
    set group [join [lrange [split [$inst getName] _] 0 1] _]
    if {[lindex [odb::dbStringProperty_getValue [odb::dbStringProperty_find $block $group]] 0] ne "read data"} continue
    set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
    set box [$inst getBBox]
    set distance [spare_distance $x $y [$box xCenter] [$box yCenter]]
    if {[string match sdf* $cell]} {
      set flop_distance [expr {min($flop_distance, $distance)}]
    } elseif {[regexp {_([2-9]|\d\d)$} $cell] && ![string match conb* $cell]} {
      set gate_distance [expr {min($gate_distance, $distance)}]
    }
  }
  if {$flop_distance > $reach || $gate_distance > $reach} {
    puts "spares: $register has no read data group's flop and strong gate within 100 um"
    incr missed
  }
}
if {$missed} { error "spares: $missed read data or status copy registers out of reach of a spare flop and strong gate" }

# Keep repair off every spare but the flops, which the tree builder must be free to pass over
foreach inst $spare_insts {
  if {![string match *__sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[regexp {^spare_g\d+_lo$} [$net getName]]} { $net setDoNotTouch 1 }
}

# Write the report, one line per spare
if {[info exists ::env(SPARE_REPORT)]} {
  set report_path $::env(SPARE_REPORT)
} else {
  set report_path $::env(REPORTS_DIR)/spares.tsv
}
set report [open $report_path w]
puts $report "instance\tmaster\tx\ty\tgroup\tkind\tdomain"
foreach inst $spare_insts {
  set group [join [lrange [split [$inst getName] _] 0 1] _]
  lassign [odb::dbStringProperty_getValue [odb::dbStringProperty_find $block $group]] kind domain
  lassign [$inst getLocation] x y
  puts $report [format "%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $group $kind $domain]
}
close $report
puts "spares: [llength $spare_insts] spare cells listed in [file tail $report_path]"
