# Output registers

# Drive each out_* port from its register through the port's own buffer alone. Both nets are left
# alone by repair, which rebuffered them away from the pin, up to 1.4 mm, and would pad them for hold;
# repair may still size the register and the buffer, which the flow's 1.0 ns path delay asks for.
set block [ord::get_db_block]
set paths 0
foreach bterm [$block getBTerms] {
  if {![string match out_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || ![regexp {__buf_\d+$} [[$buffer getMaster] getName]]} {
    error "port_registers: [$bterm getName] is not driven by a port buffer"
  }
  set inner [[$buffer findITerm A] getNet]
  set register NULL
  foreach iterm [$inner getITerms] {
    if {[$iterm isOutputSignal]} { set register [$iterm getInst] }
  }
  if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
    error "port_registers: the buffer of [$bterm getName] is not driven by a register"
  }
  $net setDoNotTouch 1
  $inner setDoNotTouch 1
  incr paths
}
puts "port_registers: $paths output registers drive their ports through a port buffer alone"
