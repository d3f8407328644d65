source [file dirname [info script]]/views_common.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set stem hermippe_demod_${mode}_$corner
set sdc $out_dir/sdc/$stem.sdc
if {[info exists ::env(HANDOFF_SDC)]} { set sdc $::env(HANDOFF_SDC) }
set failures 0

# The final database is read as sign-off reads it, with the antenna diodes that the netlist lacks.
# With HANDOFF_NETLIST, OpenSTA reads the SDC on the bare netlist, which shows that it needs no
# tool files and that its names hold there too.
read_corner_libraries $corner
set bare [info exists ::env(HANDOFF_NETLIST)]
if {$bare} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design hermippe_demod
} else {
  read_final_db $::env(HANDOFF_ODB)
  read_corner_spef $::env(HANDOFF_SPEF)
}

# read-back
# Every warning while the SDC is read fails it, since a name that matches nothing is only a warning.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_error} {
  puts "readback: FAIL $sdc does not read: $message"
  exit 1
}
foreach line [split $messages \n] {
  if {[regexp {Warning|Error|STA-\d+} $line]} {
    puts "readback: FAIL $line"
    incr failures
  }
}

# An endpoint that check_setup lists is taken as constrained only where a path delay bound still
# gives it a slack (the synchronizers behind test_occ_sel). Ports that only such bounds time have no
# input delay on purpose, so that check is left out.
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set listing ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} { set listing endpoints; continue }
  if {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    set slack [get_property $object slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e10} {
      puts "readback: $name bounded by a path delay only, slack [format %.4f $slack]"
      continue
    }
    puts "readback: FAIL $name is unconstrained"
    incr failures
    continue
  }
  set listing ""
  if {[string trim $line] ne ""} {
    puts "readback: FAIL $line"
    incr failures
  }
}

if {$bare} {
  if {$failures} {
    puts "readback: FAIL $failures problems in $sdc on the bare netlist"
    exit 1
  }
  puts "readback: PASS $sdc on the bare netlist"
  exit
}

# The hand-off SDC must time every port exactly as the mode's SDC does on the same layout.
set tolerance 0.001
write_port_slacks $out_dir/work/${stem}_flat.slacks
set source [read_table $out_dir/work/${stem}_source.slacks]
set flat [read_table $out_dir/work/${stem}_flat.slacks]
set worst 0.0
dict for {port row} $source {
  if {![dict exists $flat $port]} {
    puts "readback: FAIL port $port has no row"
    incr failures
    continue
  }
  foreach expected [lrange $row 1 2] found [lrange [dict get $flat $port] 1 2] side {setup hold} {
    if {$expected eq "-" && $found eq "-"} continue
    if {$expected eq "-" || $found eq "-" || abs($expected - $found) > $tolerance} {
      puts "readback: FAIL $port $side slack $found against $expected from the mode's SDC"
      incr failures
      continue
    }
    set worst [expr {max($worst, abs($expected - $found))}]
  }
}
puts "readback: $mode $corner port slacks within [format %.4f $worst] ns of the mode's SDC"

if {$failures} {
  puts "readback: FAIL $failures problems in $sdc"
  exit 1
}
puts "readback: PASS $sdc"
