# Checks on the placed design

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "ci_checks: pass  $text"
  } else {
    puts "ci_checks: FAIL  $text"
    incr failures
  }
}

# Read the slow corner and the placed database
set mode $::env(SIGNOFF_MODE)
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(PROJECT_DIR)/build/flow/kit/*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Read the constraints, failing any query that matches nothing
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}
source $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::ci_$query ::$query
}
check [expr {![llength $empty_queries]}] "$mode: every query of the constraints matches ([llength $empty_queries] empty)"
foreach query $empty_queries { puts "ci_checks: matches nothing: $query" }

# Timing checks of the constraints
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose}
puts $setup_report
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_report -> unconstrained
check [expr {$unconstrained == 0}] "$mode: no unconstrained endpoint ($unconstrained)"
# Spare flops and clock gates have their clock pins tied low and stand apart; every other unclocked
# pin fails, and so does a listing whose length differs from the count
set unclocked 0
set listed {}
if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?\.?\n((?:  \S+\n?)*)} $setup_report -> unclocked pins]} {
  set listed [regexp -all -inline {\S+} $pins]
}
set spares [lsearch -all -inline -glob $listed spare_g*]
set others [lsearch -all -inline -not -glob $listed spare_g*]
check [expr {[llength $listed] == $unclocked && ![llength $others]}] \
  "$mode: no unclocked register but the spares' ([llength $others] others, [llength $spares] spare pins of $unclocked)"
foreach {pattern text} {
  {input port[s]? missing set_input_delay} "input without a delay"
  {output port[s]? missing set_output_delay} "output without a delay"
  {combinational loop} "combinational loop"
} {
  check [expr {![regexp -nocase $pattern $setup_report]}] "$mode: no $text"
}

# Crossing exceptions cover real paths
if {$mode eq "func"} {
  foreach {from to} {pix_clk apb_clk apb_clk pix_clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1]
    check [expr {[llength $paths] > 0}] "$mode: the bound from $from to $to covers a path"
  }
}

# Layout checks once, in the functional run
if {$mode eq "func"} {
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend bad "[$inst getName] not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend bad "[$inst getName] turned [$inst getOrient]" }
    foreach other $macros {
      if {$other eq $inst} continue
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        lappend bad "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  check [expr {[llength $macros] == 9 && ![llength $bad]}] "[llength $macros] SRAMs placed, fixed, in the core, apart ([llength $bad] faults)"
  foreach item $bad { puts "ci_checks: $item" }

  # Every supply pin on VDD or VSS, and the grid whole
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 5} { puts "ci_checks: [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
      }
    }
  }
  check [expr {$open == 0}] "every supply pin connected ($open open)"
  foreach net {VDD VSS} {
    check [expr {![catch {check_power_grid -net $net -floorplanning} message]}] "grid of $net connected"
  }
}

if {$failures} {
  puts "ci_checks: $failures failed"
} else {
  puts "ci_checks: pass ($mode)"
}
