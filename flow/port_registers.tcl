# Output registers

# Drive each out_* port from its register through the port's own buffer alone. Both nets are left
# alone by repair, which rebuffered them away from the pin, up to 1.4 mm, and would pad them for hold;
# repair may still size the register and the buffer, which the flow's 1.0 ns path delay asks for.
set block [ord::get_db_block]
set paths 0
set split_count 0
set scan_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
if {$scan_buffer eq "NULL"} { error "port_registers: no sky130_fd_sc_hd__buf_2 in the kit" }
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
  # The scan chain's next flop can stand far away (the stitch took u_reconstruction.luma[1], 440 um
  # from out_red[10]'s register), and its wire loaded the port path with 0.09 pF. A buffer beside the
  # port buffer takes the other sinks from the port's net, so that the register drives the port buffer
  # alone. The register's clock-to-output is most of the port path and grows by about 7 ps a fF at ss,
  # while the port buffer drives the scan buffer's input for under 2 ps a fF. The scan buffer's own net
  # is repaired.
  set others {}
  foreach iterm [$inner getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer} continue
    lappend others $iterm
  }
  if {[llength $others]} {
    set name "port_scan_buf_$paths"
    set split [odb::dbInst_create $block $scan_buffer $name]
    set place [$buffer getLocation]
    $split setLocation [lindex $place 0] [lindex $place 1]
    $split setPlacementStatus PLACED
    set far [odb::dbNet_create $block "${name}_out"]
    [$split findITerm A] connect $net
    [$split findITerm X] connect $far
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $far
    }
    incr split_count
  }
  # Put the port buffer beside its register on the pin's side, and the scan buffer beyond it, for the
  # legalizer to settle. The register's net then stays short, and the port buffer drives the longer
  # wire to the pin, which costs it far less.
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$register getLocation] register_x register_y
  if {$pin_x > $register_x} {
    set buffer_x [expr {$register_x + [[$register getMaster] getWidth]}]
    set scan_x [expr {$buffer_x + [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {$register_x - [[$buffer getMaster] getWidth]}]
    set scan_x [expr {$buffer_x - [$scan_buffer getWidth]}]
  }
  $buffer setLocation $buffer_x $register_y
  if {[llength $others]} { $split setLocation $scan_x $register_y }

  $net setDoNotTouch 1
  $inner setDoNotTouch 1
  incr paths
}
puts "port_registers: $paths output registers drive their ports through a port buffer, $split_count with a scan buffer beside them"

# Input ports: hold each in_* port's net, its port buffer and the buffer's net to the port register, so
# that hold repair does not pad them. It turned the port buffers of 7 to 12 in_pixel bits into delay
# cells and took their paths to 1.03 to 1.17 ns at the slow corner, over the 1.0 ns the specification
# allows (record r27, trials 11 and 17); the clock balance gives the input registers' branch a window
# for hold instead.
#
# Each input also gets a clkdlybuf4s25_1 between its port buffer and its register, placed beside the
# register, because the held path had only +0.026 ns of hold at ff on release 2.0. On a draw whose
# clock balance delayed the input registers' leaf by 0.12 ns, a dlymetal6s4s_1 left +0.035 ns at ff;
# the clkdlybuf4s25_1 adds about 0.04 ns more at ff and takes the path from 0.77 to 0.72 ns at ss
# (record r30). Keep to buf, clkbuf, clkdlybuf or dlymetal cells here: the spare and clock balance
# scripts find the input registers through those alone.
set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s25_1]
if {$pad_master eq "NULL"} { error "port_registers: no sky130_fd_sc_hd__clkdlybuf4s25_1 in the kit" }
set inputs 0
foreach bterm [$block getBTerms] {
  if {![string match in_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![regexp {__buf_\d+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "port_registers: [$bterm getName] does not drive one port buffer alone"
  }
  set buffer [[lindex $iterms 0] getInst]
  set inner [[$buffer findITerm X] getNet]
  set register NULL
  foreach iterm [$inner getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set register [$iterm getInst] }
  }
  if {$register eq "NULL"} { error "port_registers: the buffer of [$bterm getName] drives no register" }

  # Put the pad on the register's side of the buffer's net
  set name "port_hold_pad_$inputs"
  set pad [odb::dbInst_create $block $pad_master $name]
  set place [$register getLocation]
  $pad setLocation [lindex $place 0] [lindex $place 1]
  $pad setPlacementStatus PLACED
  set near [odb::dbNet_create $block "${name}_in"]
  [$buffer findITerm X] disconnect
  [$buffer findITerm X] connect $near
  [$pad findITerm A] connect $near
  [$pad findITerm X] connect $inner

  $net setDoNotTouch 1
  $near setDoNotTouch 1
  $inner setDoNotTouch 1
  $buffer setDoNotTouch 1
  $pad setDoNotTouch 1
  incr inputs
}
puts "port_registers: $inputs input ports, their port buffers, hold pads and nets held from repair"
