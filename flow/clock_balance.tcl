# Clock branch balance

# The tree builder builds each branch below the trunk on its own, so a branch with few registers
# arrives far earlier than one with a thousand. Delay cells ahead of the early branches' drivers
# bring every branch to within a window of the latest sink.
set block [ord::get_db_block]

# Late arrival of a clock pin at the slow corner
proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_full_name $pin]]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { return $late }
  return {}
}

# Branch driver of a sink: the cell whose input hangs on a trunk net
proc branch_driver {iterm trunk} {
  set net [$iterm getNet]
  set inst {}
  while {![regexp $trunk [$net getName]]} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return {} }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    set inst $driver
    set net [$input getNet]
  }
  return $inst
}

# Registers behind the input ports, through the port buffers and any hold buffers
proc input_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match in_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set found [$inst getName] 1
        } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $found
}

# A branch that clocks input registers keeps the window of port_window instead: the input port's
# data arrives at the tree's mean arrival, so a late input register would need hold buffers on a
# path that the specification limits to 1.0 ns
proc balance_clock {clock trunk window {port_window 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs [input_registers]

  # Sinks of each branch, SRAM clock pins included
  set macro_pins {}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $inst] {
      if {[regexp {/clk[01]$} [get_full_name $pin]]} { lappend macro_pins $pin }
    }
  }
  set branches [dict create]
  set port_branches [dict create]
  foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    set driver [branch_driver $iterm $trunk]
    if {$driver eq ""} continue
    dict lappend branches [$driver getName] $pin
    if {$port_window > 0 && [dict exists $inputs [[$iterm getInst] getName]]} {
      dict set port_branches [$driver getName] 1
    }
  }
  puts "clock_balance: $clock, [dict size $branches] branches, [dict size $port_branches] of them with input registers"

  # Add one delay cell ahead of each early branch, measure again, and repeat. The trunk nets are
  # opened for the new cells and held again afterwards.
  set trunk_nets [lmap net [$block getNets] { expr {[regexp $trunk [$net getName]] ? [$net getName] : [continue]} }]
  unset_dont_touch [get_nets $trunk_nets]
  set added 0
  for {set round 1} {$round <= 7} {incr round} {
    set spans [dict create]
    set latest 0.0
    set total 0.0
    set count 0
    dict for {name pins} $branches {
      set arrivals [lmap pin $pins { late_arrival $pin $clock }]
      set total [expr {$total + [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]]}]
      incr count [llength $arrivals]
      set span [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      dict set spans $name $span
      set latest [expr {max($latest, [lindex $span 1])}]
      if {$round == 1} {
        puts [format "clock_balance: %-50s %5d sinks, %.3f to %.3f ns" $name [llength $pins] {*}$span]
      }
    }

    # A branch is delayed only by the room below the latest sink, so that no sink comes later. At
    # the slow corner a clkbuf_1 adds about 0.25 ns, a clkbuf_2 0.35 ns and a clkdlybuf4s50_2 0.9 ns.
    # A branch with input registers takes only the room below the mean arrival, which the input
    # delays take as their reference, so that their hold pads keep their margin.
    set mean [expr {$total / $count}]
    set early {}
    dict for {name span} $spans {
      lassign $span first last
      set room [expr {[dict exists $port_branches $name] ? $mean - $last : $latest - $last}]
      set allowed [expr {[dict exists $port_branches $name] ? $port_window : $window}]
      if {$latest - $first > $allowed && $room > 0.28} { lappend early [list $name $room] }
    }
    set spread [expr {$latest - [tcl::mathfunc::min {*}[lmap span [dict values $spans] { lindex $span 0 }]]}]
    puts [format "clock_balance: %s round %d, latest sink %.3f ns, skew %.3f ns, %d branches to delay" \
      $clock $round $latest $spread [llength $early]]
    if {![llength $early] || $round == 7} break

    foreach item $early {
      lassign $item name room
      set driver [$block findInst $name]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      set cell sky130_fd_sc_hd__clkbuf_1
      if {$room >= 0.4} { set cell sky130_fd_sc_hd__clkbuf_2 }
      if {$room >= 1.0} { set cell sky130_fd_sc_hd__clkdlybuf4s50_2 }
      lassign [$driver getLocation] x y
      incr added
      insert_buffer -net [[$input getNet] getName] -load_pins [list [get_pins $name/[[$input getMTerm] getName]]] \
        -buffer_cell $cell -buffer_name ${clock}_balance_delay_$added -net_name ${clock}_balance_$added \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    estimate_parasitics -placement
  }
  set_dont_touch [get_nets $trunk_nets]
  puts "clock_balance: $clock, $added delay cells"
}

# Drive every SRAM clock pin from an 8x cell. The tree builder drove some from an inv_1 over the
# wire round the macro's corner, which gave 0.21 ns of slew at the typical corner.
set resized 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach pin [get_pins -of_objects $inst] {
    if {![regexp {/clk[01]$} [get_full_name $pin]]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    foreach term [[$iterm getNet] getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {__(inv|clkinv)_\d+$} $master]} {
        set stronger sky130_fd_sc_hd__clkinv_8
      } elseif {[regexp {__(buf|clkbuf)_\d+$} $master]} {
        set stronger sky130_fd_sc_hd__clkbuf_8
      } else {
        continue
      }
      if {$master ne $stronger} {
        $driver swapMaster [[ord::get_db] findMaster $stronger]
        incr resized
      }
    }
  }
}
puts "clock_balance: $resized SRAM clock drivers raised to 8x"
estimate_parasitics -placement

# The input registers' branch is delayed up to the mean arrival at most. Delayed towards the latest
# sink, it came 0.16 ns after the mean at ff on a draw of seed 2 and left +0.030 ns of hold at its
# input registers, whose pads cover about 0.15 ns; an early window of 0.45 ns still let a 0.9 ns delay
# cell in. An early window of 0.55 ns set the pixel clock's skew at 0.62 to 0.64 ns at ss (record r30).
balance_clock pix_clk {^pix_clk_spine_\d+_(lower|upper)$} 0.3 0.3
balance_clock apb_clk {^apb_clk_root$} 0.3
detailed_placement
estimate_parasitics -placement
