# Debayer engine constraints

# Mode from sign-off: shift by name, any other functional. The flow names no mode.
set signoff_mode 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
  set signoff_mode 0
}
if {$mode eq "shift"} {
  set pix_period 40.0
  set apb_period 40.0
} else {
  set mode func
  set pix_period 12.121
  set apb_period 20.0
}

source /opt/signoff/sdc.tcl

# Pixel clock
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]

# APB clock
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Functional mode controls
if {$mode eq "func" && $signoff_mode} {
  # In functional use the chip holds scan_en low, so only the functional paths through the scan
  # flops and clock gates are timed. The flow leaves scan_en free, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
  # In functional use test_mode is low, so the reset synchronizers are not bypassed
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode controls
if {$mode eq "shift"} {
  # scan_en is left free, so that its tree to the scan enables, the clock gates' test enables and the
  # scan_out gates is timed from its 8 ns input delay. The functional and crossing paths are timed at
  # 40 ns with both clocks in phase as well, as the capture clock of a scan test takes them.
  # Test mode bypasses both reset synchronizers, so the tester owns the resets
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds the pixel reset inactive for the whole shift
  set_case_analysis 1 [get_ports pix_rst_n]
  # The tester holds the APB reset inactive for the whole shift
  set_case_analysis 1 [get_ports apb_presetn]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The cell library's slew limit. The SRAM signal inputs take 0.5 ns from the copy of the SRAM Liberty
# that the flow and sign-off read, in place of the kit's 0.04 ns on the address and mask pins, which
# no cell meets at the slow corner, and no limit on the others. set_max_transition takes no pins, only
# clocks, ports and the design.
set_max_transition 1.5 [current_design]

# Port budgets from the mean clock arrival
set pix_arrival [at_mean_arrival pix_clk]
set apb_arrival [at_mean_arrival apb_clk]

if {$mode eq "func"} {
  set input_budget 5.5
  set output_budget 6.1
} else {
  set input_budget 8.0
  set output_budget 8.0
}

# Pixel input from the splitter
set pixel_inputs [get_ports {in_valid in_pixel[*] in_frame_start in_line_end in_frame_end}]
set_input_delay {*}$pix_arrival -max $input_budget $pixel_inputs
set_input_delay {*}$pix_arrival -min 0.0 $pixel_inputs

# Pixel output to the merger
set pixel_outputs [get_ports {out_valid out_red[*] out_green[*] out_blue[*] out_frame_start out_line_end out_frame_end}]
set_output_delay {*}$pix_arrival -max $output_budget $pixel_outputs
set_output_delay {*}$pix_arrival -min 0.0 $pixel_outputs

# APB
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 8.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 8.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# Pixel reset, test and scan
set test_inputs [get_ports {pix_rst_n scan_en test_mode scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$pix_arrival -max 8.0 $test_inputs
set_input_delay {*}$pix_arrival -min 0.0 $test_inputs

# The specification allows 1.0 ns at the slow corner from each output register's clock pin to its
# port, which the merger's 6.1 ns does not ask for. In the flow's view alone, where PORT_PATH_LIMIT
# gives a limit at or under it, the outputs take that as a path delay from the register's clock pin,
# so that repair sizes the registers and port buffers for it. It replaces the output budget only for a
# tighter figure, because 1.0 ns after the tree's insertion ends well before 12.121 - 6.1 ns.
# Sign-off times the outputs against the merger's budget as before.
if {$mode eq "func" && !$signoff_mode && [info exists ::env(PORT_PATH_LIMIT)]} {
  set_max_delay -ignore_clock_latency [expr {$::env(PORT_PATH_LIMIT) + $output_budget}] -to $pixel_outputs
}

# In the flow's view scan_en and test_mode are free, so scan_en reaches every scan flop's enable, and
# test_mode and pix_rst_n every reset pin through the synchronizers' bypass, 8 ns after the clock.
# Where TEST_INPUT_CYCLES asks for it (at most 3, or 36.4 ns, less than one shift period), the flow
# gives these paths that many pixel periods, because the scan enable and reset trees are built by plan
# for load and slew rather than for speed. Sign-off needs no such exception, because mode func holds
# scan_en and test_mode at 0 and mode shift runs at the shift period.
if {$mode eq "func" && !$signoff_mode && [info exists ::env(TEST_INPUT_CYCLES)] && $::env(TEST_INPUT_CYCLES) > 1} {
  if {$::env(TEST_INPUT_CYCLES) * $pix_period >= 40.0} { error "TEST_INPUT_CYCLES reaches the shift period" }
  set_multicycle_path -setup $::env(TEST_INPUT_CYCLES) -from [get_ports {scan_en test_mode pix_rst_n}]
  set_multicycle_path -hold [expr {$::env(TEST_INPUT_CYCLES) - 1}] -from [get_ports {scan_en test_mode pix_rst_n}]
}

# Chain 0 starts in the APB domain, so its scan input is timed against the APB clock, which the flow
# then repairs for hold as well. Both clocks are in phase while shifting.
set_input_delay {*}$apb_arrival -max 8.0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_arrival -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$pix_arrival -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$pix_arrival -min 0.0 [get_ports {scan_out[*]}]
if {$mode eq "func" && !$signoff_mode} {
  # Each scan_out is its chain's last flop gated by scan_en, so in functional use, where scan_en is
  # low, the port only holds 0, and the gate's scan_en input is timed in mode shift. Sign-off holds
  # scan_en low in this mode, so only the flow needs this. The scan shift check (scripts/scan_shift.py)
  # shows on the routed netlist that every scan_out holds 0 while scan_en is 0.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# Crossings between the asynchronous clocks
if {$mode eq "func"} {
  # The hold bank and the status word change only while the handshake is idle, and are read two
  # synchronizer stages after the request, so one period of the capturing clock bounds each crossing.
  # Scan and test inputs, timed against the pixel clock, reach the APB registers under this bound too.
  set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks apb_clk] $apb_period
  # The request and the held registers read by the pixel domain get one pixel period
  set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pix_clk] $pix_period
  # The commit handshake holds only while each of its four bits reaches its synchronizer at most one
  # clock late, and a wire long against the capturing period would add a clock to a metastable one.
  # Their first stages get 3 ns, a quarter of the pixel period.
  set handshake_stages [get_pins {u_register_file.u_commit_ack_sync.first_stage*/D
                                  u_register_file.u_reset_mark_sync.first_stage*/D
                                  u_register_file.u_commit_request_sync.first_stage*/D
                                  u_register_file.u_reset_echo_sync.first_stage*/D}]
  set_max_delay -ignore_clock_latency 3.0 -to $handshake_stages
  if {$signoff_mode} {
    # The two edges have no fixed relation, so hold between the clocks is meaningless
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_clk]
    # Likewise from the APB clock to the pixel clock
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pix_clk]
  } else {
    # The flow checks hold across the crossings as mode shift does, with both clocks in phase, so
    # that hold repair also covers the crossings and the scan paths between the domains
    set_min_delay 0.0 -from [get_clocks pix_clk] -to [get_clocks apb_clk]
    set_min_delay 0.0 -from [get_clocks apb_clk] -to [get_clocks pix_clk]
  }
}
