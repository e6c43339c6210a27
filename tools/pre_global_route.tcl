# Global routing settings for the router

source [file join [file dirname [file dirname [file normalize [info script]]]] flow pre_global_route.tcl]

# Keep the reset trees and the clock gates' test enables on met3 and met4, whose resistance is a sixth of
# met1's and met2's. Both cross the die from the south pins, and their recovery and enable checks are
# timed from the 8 ns port delays of test_mode and scan_en.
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
set fast_nets [lsort -unique $fast_nets]
set_net_routing -layers met3-met4 [get_nets $fast_nets]
puts "pre_global_route: [llength $fast_nets] reset and test enable nets on met3 and met4"

# Keep the pixel clock's trunk on met3 and met4 as well. Left to the router, the root nets ran
# 490 um on met1 along the south edge, which read 0.23 ns later than estimated.
set trunk_nets [get_nets pix_clk_spine_*]
if {![llength $trunk_nets]} { error "pre_global_route: no pixel clock trunk nets" }
set_net_routing -layers met3-met4 $trunk_nets
puts "pre_global_route: [llength $trunk_nets] pixel clock trunk nets on met3 and met4"

