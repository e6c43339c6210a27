# Power grid

# Connect cells and SRAMs to the two supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: met1 rails, met4 vertical straps, met5 horizontal straps with pins at their west and east ends
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
if {$::env(PDN_STRAPS) eq "stock"} {
  add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
} elseif {$::env(PDN_STRAPS) in {channels edges}} {
  # One met4 strap of each supply in each inner column channel, and with "edges" in the west and east
  # edge channels too, but none across the row channels, whose met2, met3 and met4 tracks the straps'
  # via stacks would take. Each rail is then fed where it crosses a column channel.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_xl [expr {[$core xMin] / double($dbu)}]
  set core_xh [expr {[$core xMax] / double($dbu)}]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
  set channels {}
  set edge $core_xl
  foreach span [lsort -real -index 0 $spans] {
    lassign $span start end
    if {$start > $edge + 1.0} { lappend channels [list $edge $start] }
    set edge [expr {max($edge, $end)}]
  }
  if {$core_xh > $edge + 1.0} { lappend channels [list $edge $core_xh] }
  if {[llength $channels] != 4} { error "pdn: [llength $channels] column and edge channels found, four expected" }
  if {$::env(PDN_STRAPS) eq "channels"} { set channels [lrange $channels 1 end-1] }

  set strap_width $::env(PDN_STRAP_WIDTH)
  set strap_gap $::env(PDN_STRAP_GAP)
  set pair [expr {2 * $strap_width + $strap_gap}]
  foreach channel $channels {
    lassign $channel low high
    # A pair stands in the middle of a column channel. In an edge channel it stands against the core's
    # edge, so that the memories' side pins keep the channel's other tracks: a met3 stub from a met4
    # track beyond a pair in the middle ran 15 um to an address pin, over the antenna side-area ratio.
    if {$low <= $core_xl + 0.01} {
      set start $low
    } elseif {$high >= $core_xh - 0.01} {
      set start [expr {$high - $pair}]
    } else {
      set start [expr {($low + $high - $pair) / 2.0}]
    }
    set offset [expr {$start - $core_xl}]
    add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -spacing $strap_gap \
      -pitch [expr {$core_xh - $core_xl}] -offset $offset -number_of_straps 1 -snap_to_grid
    puts [format "pdn: met4 straps from %.2f to %.2f um, in the channel from %.1f to %.1f um" \
      $start [expr {$start + $pair}] $low $high]
  }
} else {
  error "pdn: PDN_STRAPS is stock, channels or edges, not $::env(PDN_STRAPS)"
}
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs: the met5 straps cross them and drop onto their met4 rings
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
