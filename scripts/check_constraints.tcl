# Constraint checks on the placed design

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "check_constraints: pass  $text"
  } else {
    puts "check_constraints: FAIL  $text"
    incr failures
  }
}

set mode $::env(SIGNOFF_MODE)
set work $::env(WORK)
file mkdir $work
puts "check_constraints: mode $mode, [file tail $::env(SDC_FILE)] and [file tail $::env(SIGNOFF_CONFIG)]"

# Find the SRAM Liberty that the sign-off configuration reads, and the pins that it holds to the SDC's
# limit in place of their Liberty's
set config [exec python3 -c {
import os, string, sys, tomllib
def load(path):
    with open(path, "rb") as file:
        return tomllib.load(file)
config = load(sys.argv[1])
includes = config.get("include", [])
tables = [config] + [load(path) for path in ([includes] if isinstance(includes, str) else includes)]
names = {**os.environ, **config.get("vars", {})}
libs = {}
for table in tables:
    for macro in table.get("macro", []):
        lib = macro.get("lib")
        if isinstance(lib, dict):
            found = [lib[key] for key in ("slow", "ss_100C_1v60", "typical") if key in lib]
            if not found:
                sys.exit(f"{macro['name']} has no slow or typical Liberty")
            lib = found[0]
        if lib:
            libs[macro["name"]] = string.Template(lib).substitute(names)
for name, lib in libs.items():
    print(f"lib\t{name}\t{lib}")
for table in tables:
    for entry in table.get("timing", {}).get("macro_pin", []):
        for name in entry["name"]:
            print(f"waived\t{name}")
} $::env(SIGNOFF_CONFIG)]
set libs {}
set waived {}
foreach line [split $config \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    lib { dict set libs [lindex $fields 1] [lindex $fields 2] }
    waived { lappend waived [lindex $fields 1] }
    default { error "check_constraints: unread line from the configuration: $line" }
  }
}

# Read the cells, the SRAMs and the placed design. Where the configuration holds SRAM pins to the SDC's
# limit, the SRAM is read from a copy without its pin limits, so that only the SDC's remain.
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
  set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
  if {[dict exists $libs $sram]} { set lib [dict get $libs $sram] }
  if {[llength $waived]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set count [regsub -all -line {^\s*max_transition\s*:[^;]*;\s*$} $text {} text]
    set lib $work/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
    puts "check_constraints: $sram without its $count pin slew limits, for the pins held to the SDC's limit"
  }
  read_liberty $lib
  puts "check_constraints: $sram from $lib"
}
read_def $::env(DEF)

# Read the constraints and estimate the wires, or on a routed layout take its clock tree and the
# parasitics that sign-off extracted
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  read_spef $::env(SPEF)
  puts "check_constraints: routed layout, parasitics from [file tail $::env(SPEF)]"
} else {
  source $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Check in mode shift that scan_en is timed for setup and hold to every scan flop's scan enable and
# every clock gate's test enable but the spares', whose clocks are tied, and to the four scan_out ports
# through their gates
if {$mode eq "shift"} {
  set period [get_property [get_clocks pix_clk] period]
  set flop_pins {}
  set gate_pins {}
  foreach inst [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sd*" *] {
    if {[string match spare_* [get_full_name $inst]]} continue
    set pin [get_pins -quiet [get_full_name $inst]/SCE]
    if {![llength $pin]} continue
    if {[string match *sdlclkp* [get_property $inst ref_name]]} {
      lappend gate_pins [get_full_name $pin]
    } else {
      lappend flop_pins [get_full_name $pin]
    }
  }
  set port_pins [lmap port [get_ports scan_out*] { get_full_name $port }]
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed {}
    foreach end $ends {
      dict set timed [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    set worst($delay) [expr {[llength $ends] ? [lindex $ends 0] : ""}]
    foreach {kind pins} [list "scan flops' scan enables" $flop_pins "clock gates' test enables" $gate_pins \
                             "scan_out ports" $port_pins] {
      set missing [lmap pin $pins { expr {[dict exists $timed $pin] ? [continue] : $pin} }]
      set count [expr {[llength $pins] - [llength $missing]}]
      set setup_or_hold [dict get {max setup min hold} $delay]
      check [expr {[llength $pins] && ![llength $missing]}] \
        "shift: $setup_or_hold from scan_en to $count of [llength $pins] $kind"
      if {[llength $missing]} { puts "check_constraints: untimed [lrange $missing 0 4]" }
    }
  }

  # Report the settling time before the next edge: the period, less the input delay and the worst setup slack
  if {$worst(max) ne ""} {
    with_output_to_variable report { report_checks -from [get_ports scan_en] -path_delay max -digits 3 }
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+input external delay} $report -> input_delay]} {
      check 0 "shift: input delay of scan_en read from its worst path"
    } else {
      set slack [get_property $worst(max) slack]
      puts [format "check_constraints: shift: scan_en worst setup slack %.3f ns at %s, hold slack %.3f ns at %s" \
        $slack [get_full_name [get_property $worst(max) endpoint]] \
        [get_property $worst(min) slack] [get_full_name [get_property $worst(min) endpoint]]]
      puts [format "check_constraints: shift: scan_en settles %.3f ns before the next edge (%.3f - %.3f - %.3f ns)" \
        [expr {$period - $input_delay - $slack}] $period $input_delay $slack]
    }
  }
}

# Check the slew limit that the timer applies at every SRAM signal input
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] \
                 -filter "direction == input"]
set sram_pins [lmap pin $sram_pins {
  expr {[regexp {/(addr0|addr1|wmask0|din0)\[\d+\]$|/(csb0|csb1|web0)$} [get_full_name $pin]] ? $pin : [continue]}
}]
set limits {}
foreach net [lsort -unique [lmap pin $sram_pins { get_full_name [get_nets -of_objects $pin] }]] {
  with_output_to_variable report { report_check_types -max_slew -net [get_nets $net] -verbose -max_count 1000 -digits 3 }
  foreach {line pin limit} [regexp -all -inline {Pin (\S+) [\^v]\s*\nmax slew\s+([0-9.]+)} $report] {
    dict set limits $pin $limit
  }
}
set unread {}
set over {}
set values {}
foreach pin $sram_pins {
  set name [get_full_name $pin]
  if {![dict exists $limits $name]} {
    lappend unread $name
    continue
  }
  set limit [dict get $limits $name]
  lappend values $limit
  if {$limit > 0.5 + 1e-6} { lappend over "$name $limit" }
}
check [expr {[llength $sram_pins] && ![llength $unread]}] \
  "$mode: slew limit read at [llength $values] of [llength $sram_pins] SRAM signal inputs"
check [expr {[llength $values] && ![llength $over] && ![llength $unread]}] \
  "$mode: SRAM signal inputs held to 0.5 ns or less\
   ([llength $over] over, limits [join [lsort -real -unique $values] {, }] ns)"
foreach line [lrange $over 0 4] { puts "check_constraints: over 0.5 ns: $line" }

if {$failures} {
  puts "check_constraints: $failures failed ($mode)"
  exit 1
}
puts "check_constraints: pass ($mode)"
