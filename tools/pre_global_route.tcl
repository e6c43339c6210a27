# Global routing settings for the router

source [file join [file dirname [file dirname [file normalize [info script]]]] flow pre_global_route.tcl]

# Keep the reset trees and the clock gates' test enables on met3 and met4, whose resistance is a sixth of
# met1's and met2's. Both cross the die from the south pins, and the flow's view times their recovery
# and enable checks from the 8 ns port delays of test_mode and scan_en.
set block [ord::get_db_block]
proc fanin_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm A] getNet]
      }
    }
  }
  return [dict keys $found]
}
set fast_nets {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ($pin eq "SCE" && ![string match *__sdlclkp_* [[$inst getMaster] getName]])} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend fast_nets {*}[fanin_nets $net] }
  }
}
# The planned trees' trunk nets too: the scan enable's upper trunk ran 2.6 mm on the lower layers from
# one buf_16 and reached its four trunk buffers with a 1.73 ns slew at ss (record r27, trial 8)
foreach net [$block getNets] {
  if {[regexp {^(scan_en|pix_reset_sync|apb_reset_sync)_trunk\d+_\d+_out$} [$net getName]]} { lappend fast_nets [$net getName] }
}
set fast_nets [lsort -unique $fast_nets]
set_net_routing -layers met3-met4 [get_nets $fast_nets]
puts "pre_global_route: [llength $fast_nets] reset and test enable nets on met3 and met4"

# Keep the pixel clock's trunk on met3 and met4 as well. Left to the router, the root nets ran
# 490 um on met1 along the south edge, which read 0.23 ns later than estimated.
set trunk_nets [get_nets pix_clk_spine_*]
if {![llength $trunk_nets]} { error "pre_global_route: no pixel clock trunk nets" }
set_net_routing -layers met3-met4 $trunk_nets
puts "pre_global_route: [llength $trunk_nets] pixel clock trunk nets on met3 and met4"

# Keep long nets on met3 and met4 where LONG_NET_UM asks for it. Nets of 300 um or more in
# half-perimeter are a tenth of the nets and carry half the wire; at the 45% outline they crowded
# met1 and met2 in the channels, which also serve every pin, while met4 stayed under half full.
if {[info exists ::env(LONG_NET_UM)] && $::env(LONG_NET_UM) > 0} {
  set long_nets {}
  set long_limit [expr {round($::env(LONG_NET_UM) * [$block getDbUnitsPerMicron])}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $long_limit && [$net getName] ni $fast_nets} { lappend long_nets [$net getName] }
  }
  if {[llength $long_nets]} { set_net_routing -layers met3-met4 [get_nets $long_nets] }
  puts "pre_global_route: [llength $long_nets] nets of $::env(LONG_NET_UM) um or more on met3 and met4"
}
