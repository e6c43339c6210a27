# Banned-cell swap

source [file join [file dirname [info script]] common.tcl]

# Read the design with the kit's own cells, which still hold the banned ones
set slow ss_100C_1v60
set fast ff_n40C_1v95
eco_read_design [list $slow $fast] $::env(CELL_LIB_DIR)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_constraints func
eco_route_settings
remove_fillers
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# Find the banned instances
set banned {}
set found {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[eco_banned $cell]} {
    lappend banned $inst
    dict incr found $cell
  }
}
puts "eco_swap: [llength $banned] banned instances"
dict for {cell count} $found { puts "eco_swap:   $count x $cell" }

# Take a replacement cell only from the updated cell LEF
set file [open $::env(KIT_CELL_LEF)]
set lef_text [read $file]
close $file
proc master_of {name} {
  set cell sky130_fd_sc_hd__$name
  if {[eco_banned $cell] || ![regexp "\nMACRO $cell\\s" $::lef_text]} {
    error "eco_swap: $cell is not an allowed cell of the updated kit"
  }
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} { error "eco_swap: no master $cell in the database" }
  return $master
}

# Evaluate a cell's Liberty function for given pin values
proc function_of {cell pin} {
  set function [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__$cell/$pin] 0] function]
  if {$function eq ""} { error "eco_swap: no function for $cell/$pin" }
  return $function
}
proc evaluate {function values} {
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  return [expr [string map {* && + ||} [subst $text]]]
}

# Make an instance at a given place, in the row's orientation, for the legalizer to move beside
proc place_new {name cell x y orient} {
  set inst [odb::dbInst_create $::block [master_of $cell] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::changed $name 1
  return $inst
}

# Keep the nets whose pins change
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

global_route -start_incremental
set changed {}
set swapped {}

# Split each 2111 cell into a two-input helper and a 211 cell. Of B1, C1 and D1, the two with the
# most setup slack go through the helper, and the one with the least drives the 211 cell directly.
set pairs {
  a2111o  {or2 a211o X}
  a2111oi {or2 a211oi Y}
  o2111a  {and2 o211a X}
  o2111ai {and2 o211ai Y}
}
set delay_cells {}
foreach inst $banned {
  set cell [string range [[$inst getMaster] getName] 17 end]
  set name [$inst getName]
  if {[string match dlygate4sd* $cell]} {
    lappend delay_cells $inst
    continue
  }
  regexp {^(a2111oi?|o2111ai?)_(\d+)$} $cell -> family drive
  lassign [dict get $pairs $family] helper_family out_family out_pin
  set out_cell ${out_family}_[expr {$drive == 0 ? 1 : $drive}]
  set helper_cell ${helper_family}_1
  set nets {}
  foreach pin [list A1 A2 B1 C1 D1 $out_pin] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco_swap: $name/$pin is not connected" }
    dict set nets $pin $net
  }
  set slack [lmap pin {B1 C1 D1} { list $pin [get_property [get_pins $name/$pin] slack_max] }]
  lassign [lmap item [lsort -real -index 1 $slack] { lindex $item 0 }] direct first second

  # Check the pair against the cell's function for every input
  set original [function_of $cell $out_pin]
  set helper_function [function_of $helper_cell X]
  set out_function [function_of $out_cell $out_pin]
  for {set code 0} {$code < 32} {incr code} {
    set values {}
    foreach pin {A1 A2 B1 C1 D1} bit {0 1 2 3 4} { dict set values $pin [expr {($code >> $bit) & 1}] }
    set middle [evaluate $helper_function [dict create A [dict get $values $first] B [dict get $values $second]]]
    set result [evaluate $out_function [dict create A1 [dict get $values A1] A2 [dict get $values A2] \
      B1 [dict get $values $direct] C1 $middle]]
    if {$result != [evaluate $original $values]} {
      error "eco_swap: $helper_cell and $out_cell differ from $cell at inputs $values"
    }
  }

  # Replace the cell
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  dict for {pin net} $nets { touch $net }
  odb::dbInst_destroy $inst
  set middle [odb::dbNet_create $block eco_swap_${name}_net]
  set out [place_new eco_swap_$name $out_cell $x $y $orient]
  set helper [place_new eco_swap_${name}_in $helper_cell [expr {$x + [[$out getMaster] getWidth]}] $y $orient]
  foreach pin {A1 A2} { [$out findITerm $pin] connect [dict get $nets $pin] }
  [$out findITerm B1] connect [dict get $nets $direct]
  [$out findITerm C1] connect $middle
  [$out findITerm $out_pin] connect [dict get $nets $out_pin]
  [$helper findITerm A] connect [dict get $nets $first]
  [$helper findITerm B] connect [dict get $nets $second]
  [$helper findITerm X] connect $middle
  touch $middle
  lappend swapped [list $name $cell "$helper_cell $out_cell" - -]
}

# Delay through a chain of arcs at the fast corner, rise and fall
proc fast_delay {arcs} {
  set rise 0.0
  set fall 0.0
  foreach arc $arcs {
    lassign $arc from to
    with_output_to_variable text {
      report_dcalc -from [get_pins $from] -to [get_pins $to] -corner $::fast -max -digits 4
    }
    set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
    if {[llength $delays] != 4} { error "eco_swap: no fast delay from $from to $to" }
    set rise [expr {$rise + [lindex $delays 1]}]
    set fall [expr {$fall + [lindex $delays 3]}]
  }
  return [list $rise $fall]
}

# Delay choices in rising order at the fast corner. No single allowed cell reaches dlygate4sd3_1's
# delay (0.37 ns against 0.31 ns for clkdlybuf4s50_1 at 2 fF), so the longer choices are pairs.
set choices {
  {clkdlybuf4s25_1} {dlymetal6s6s_1} {clkdlybuf4s50_1} {clkdlybuf4s50_2}
  {clkdlybuf4s50_1 clkdlybuf4s15_1} {clkdlybuf4s50_1 clkdlybuf4s25_1} {clkdlybuf4s50_1 clkdlybuf4s50_1}
}
set first_choice {dlygate4sd1_1 0 dlygate4sd2_1 0 dlygate4sd3_1 4}

# Build a delay cell's replacement from a choice, in place of an earlier one
proc build_delay {name cells input output x y orient} {
  foreach old [list eco_swap_$name eco_swap_${name}_in] {
    set inst [$::block findInst $old]
    if {$inst ne "NULL"} { odb::dbInst_destroy $inst }
    dict unset ::changed $old
  }
  set net [$::block findNet eco_swap_${name}_net]
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  dict unset ::touched eco_swap_${name}_net
  if {[llength $cells] == 1} {
    set inst [place_new eco_swap_$name [lindex $cells 0] $x $y $orient]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return [list [list eco_swap_$name/A eco_swap_$name/X]]
  }
  set middle [odb::dbNet_create $::block eco_swap_${name}_net]
  set first [place_new eco_swap_${name}_in [lindex $cells 0] $x $y $orient]
  set last [place_new eco_swap_$name [lindex $cells 1] [expr {$x + [[$first getMaster] getWidth]}] $y $orient]
  [$first findITerm A] connect $input
  [$first findITerm X] connect $middle
  [$last findITerm A] connect $middle
  [$last findITerm X] connect $output
  touch $middle
  return [list [list eco_swap_${name}_in/A eco_swap_${name}_in/X] [list eco_swap_$name/A eco_swap_$name/X]]
}

# Measure each delay cell in place, then replace it with its first choice
set state {}
foreach inst $delay_cells {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set cell [string range $cell 17 end]
  set target [fast_delay [list [list $name/A $name/X]]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  touch $input
  touch $output
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set choice [dict get $first_choice $cell]
  set arcs [build_delay $name [lindex $choices $choice] $input $output $x $y $orient]
  dict set state $name [list $cell $choice $input $output $x $y $orient $arcs $target]
}

# Legalize, and take a longer choice wherever a replacement is faster than the cell it replaces
set short 0
for {set round 1} {$round <= [llength $choices]} {incr round} {
  eco_legalize $changed
  estimate_parasitics -placement
  set short 0
  dict for {name item} $state {
    lassign $item cell choice input output x y orient arcs target
    lassign [fast_delay $arcs] rise fall
    lassign $target want_rise want_fall
    if {$rise >= $want_rise && $fall >= $want_fall} continue
    incr choice
    if {$choice >= [llength $choices]} { error "eco_swap: no allowed delay reaches $name ($cell)" }
    set arcs [build_delay $name [lindex $choices $choice] $input $output $x $y $orient]
    dict set state $name [list $cell $choice $input $output $x $y $orient $arcs $target]
    incr short
  }
  puts "eco_swap: delay round $round, $short replacements lengthened"
  if {$short == 0} break
}
if {$short} { error "eco_swap: delay replacements still short after [llength $choices] rounds" }
set least {}
dict for {name item} $state {
  lassign $item cell choice input output x y orient arcs target
  set delay [fast_delay $arcs]
  foreach have $delay want $target { lappend least [expr {$have - $want}] }
  lappend swapped [list $name $cell [lindex $choices $choice] [format %.3f/%.3f {*}$target] [format %.3f/%.3f {*}$delay]]
}
if {[llength $least]} {
  puts [format "eco_swap: delay replacements %.3f ns or more slower than the cells they replace, at the fast corner" \
    [tcl::mathfunc::min {*}$least]]
}

# Join supplies, and destroy the wires of every net whose pins changed or moved
global_connect
dict for {name flag} $changed {
  foreach pin {VPWR VGND VPB VNB} {
    if {[[[$block findInst $name] findITerm $pin] getNet] eq "NULL"} { error "eco_swap: $name/$pin has no supply" }
  }
}
set destroyed [eco_destroy_wires [dict values $touched]]
global_route -end_incremental

# Record the swaps
set record [open $::env(SWAP_RECORD) w]
puts $record "instance\tbanned\treplacement\tfast delay before (rise/fall ns)\tfast delay after"
foreach item $swapped { puts $record [join $item \t] }
close $record
set kinds {}
foreach item $swapped { dict incr kinds "[lindex $item 1] -> [lindex $item 2]" }
dict for {kind count} $kinds { puts "eco_swap: $count x $kind" }
puts "eco_swap: [llength $swapped] swapped into [dict size $changed] cells, [dict size $touched] nets touched,\
  $destroyed wires destroyed"

# Stop if any banned cell is left
foreach inst [$block getInsts] {
  if {[eco_banned [[$inst getMaster] getName]]} { error "eco_swap: [$inst getName] is still banned" }
}
write_db $::env(ODB_OUT)
