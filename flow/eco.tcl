# timing ECO on the routed database
# Slew, setup and hold are repaired at both corners on the extracted parasitics in the flow mode, in
# which the trees carry the functional clocks and scan_clk together. Only new and resized cells
# move, and only their nets are routed again.
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# The typical corner is loaded for its Liberty limits, which are tighter than the slow corner's at
# the SRAM pins.
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads
define_corners slow typ fast
foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
                             fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros { read_liberty -corner $corner $sram_lib/${macro}_$sram.lib }
}
read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]
source $project/flow/long_nets.tcl

set ::env(DEMOD_CONSTRAINTS) $project/flow/constraints
set ::clock_tree_built 1

# The sign-off's slow and fast corners read the kit's extraction at 1.12 and 0.88 times its
# capacitance, so each corner here reads a copy of the extraction with its capacitance unit scaled
# alike. Read once for all three, the slow corner had shown +0.48 ns where sign-off read -0.005.
proc read_parasitics {spef} {
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "eco: $spef has no C_UNIT of 1 PF" }
    set path $::env(ECO_OUT_DIR)/eco_$corner.spef
    set out [open $path w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $path
  }
}


# connections and masters, to find what an edit touched
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# Nets whose extracted slew or load breaks a limit, and SRAM nets that run long, each get a strong buffer
# at the driver. Sign-off reads the slow corner at 1.12 times the extracted capacitance, which the corners
# here read too, and the cells' own limits are tightened by a sixth on top (SDC cannot do that for a
# macro's pins): at a tenth, a 476 um net read 320 fF at sign-off against its 300 fF limit.
proc drive_long_nets {prefix} {
  set_max_transition 2.1 [current_design]
  set_max_capacitance 0.25 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set long_nets {}
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # the timer's name, since the database escapes the brackets of bus bits
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} { error "eco: no pin or port $name" }
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $long_nets} continue
    lappend long_nets [$net getName]
  }
  set slew_nets [llength $long_nets]
  foreach name [long_sram_nets] {
    if {$name ni $long_nets} { lappend long_nets $name }
  }
  puts "eco: $slew_nets nets over the tightened limits, [expr {[llength $long_nets] - $slew_nets}] more long SRAM nets"
  set driven [drive_at_driver $long_nets $prefix]
  puts "eco: $driven long nets given a buffer at their driver"
}

# Timing repair. New nets have no wires in this session (EST-0027), so repair_design, which would
# split a fanout with the smallest buffer, gets only the strong ones: a buf_1 that it had put ahead of
# five SRAM pins 200 um away gave them 0.83 ns of slew.
proc repair {} {
  set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  repair_design
  unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Only new and resized cells move, and only nets whose pins changed are routed again, then antennas.
proc place_and_route {before old_cells} {
  set block [ord::get_db_block]
  set held {}
  dict for {name master} $old_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  set after [net_shapes]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_route_drc.rpt -verbose 0

  for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas]} break
    detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_route_drc.rpt -verbose 0
  }
}

# The routed wires are extracted as the flow's final report does, in a session of its own, since
# extraction puts every wire of the database in order and drops the router's patches on the way (9,156
# Metal2 area faults at sign-off when this session had extracted its own database).
# The same session lists the register clock pins whose slew at the typical corner alone exceeds the
# 150 ps that sign-off allows there; this session holds three corners and would give the slow one.
proc extract_routed {tag} {
  set base $::env(ECO_OUT_DIR)/eco_$tag
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_liberty $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  foreach macro $::macros { puts $script "read_liberty $::sram_lib/${macro}_typ_1p20V_25C.lib" }
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules"
  puts $script "write_spef $base.spef"
  puts $script "set ::clock_tree_built 1"
  puts $script "read_sdc $::env(DEMOD_CONSTRAINTS)/flow.sdc"
  puts $script "set_propagated_clock \[all_clocks\]"
  puts $script "read_spef $base.spef"
  puts $script "set out \[open $base.clock_pins w\]"
  puts $script "foreach pin \[get_pins -hierarchical */CLK\] {"
  puts $script "  if {\[get_property \$pin slew_max_rise\] > 0.150 || \[get_property \$pin slew_max_fall\] > 0.150} {"
  puts $script "    puts \$out \[get_full_name \$pin\]"
  puts $script "  }"
  puts $script "}"
  puts $script "close \$out"
  close $script
  exec openroad -no_init -threads $::threads -exit $base.tcl >& $base.log
  file delete $base.odb
  read_parasitics $base.spef
  set in [open $base.clock_pins]
  set ::slow_clock_pins [split [string trim [read $in]] \n]
  close $in
  puts "eco: $tag"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "eco: [llength $::slow_clock_pins] register clock pins over 150 ps at the typical corner"
}

# a buffer beside each load pin, so that the pin sees a short stub and the buffer takes the long wire
proc buffer_at_pins {pins cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name $pins {
    set iterm [lindex [sta::sta_to_db_pin [get_pins $name]] 0]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    [$iterm getNet] setSigType [$net getSigType]
    incr count
  }
  return $count
}

# SRAM input pins over their Liberty slew limit at some corner
proc slow_sram_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set pins {}
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {[[[$iterm getInst] getMaster] isBlock] && $name ni $pins} { lappend pins $name }
  }
  return $pins
}

remove_fillers

# The tree's non-default rules come off before any routing here. Under its rule the router took clk_fec
# up again next to the new cells and wrote it back without its Metal5 segment, an open at sign-off.
# Routed wires keep the widths they were drawn with.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $project/flow/fastroute.tcl

# the platform's don't-use cells, and the level's own from its flow settings (ECO_DONT_USE)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {[info exists ::env(ECO_DONT_USE)] && [string trim $::env(ECO_DONT_USE)] ne ""} {
  set_dont_use $::env(ECO_DONT_USE)
}

# The port budgets are taken from a reference pin, which OpenSTA cannot unset, so one session reads
# one mode only: the flow mode, which holds the functional and the shift paths together.
read_sdc $::env(DEMOD_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
read_parasitics $::env(ECO_SPEF)
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# first round, on the flow's extraction
set before [net_shapes]
set old_cells [cell_masters]
global_route -start_incremental
drive_long_nets eco_drive

# clock pins behind the leaf balance
# A balance buffer that drives registers spread over a few hundred um gave 155 ps of clock slew at the
# typical corner (limit 150), so each one that drives sinks must be the largest size. The flow
# inserts them at that size, so this finds only those that the tree step left smaller.
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clk_balance_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_buf_8"} continue
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr upsized
      break
    }
  }
}
puts "eco: $upsized balance buffers upsized"

repair
place_and_route $before $old_cells

# Second round, on the extraction of the first round's wires, since the buffers that the first round
# added had no wires when it judged them. A hold buffer 130 um from its SRAM pin gave 0.62 ns of slew.
extract_routed routed
set before [net_shapes]
set old_cells [cell_masters]
global_route -start_incremental
drive_long_nets eco_redrive

# A register that the tree step left on a trunk net gets the trunk's slow edge (191 ps at the typical
# corner on a 0.14 pF net at level demod), so each pin over the limit gets a buffer beside it.
puts "eco: [buffer_at_pins $slow_clock_pins sg13g2_buf_8 eco_clock] register clock pins given a buffer"
repair
place_and_route $before $old_cells
extract_routed after

# A buffer at the driver of a 550 um SRAM net still left 0.388 ns at the fast corner (limit 0.38), so
# an SRAM input that the second round's wires leave over its limit gets a buffer beside it, in a third
# round that runs only then.
set sram_pins [slow_sram_pins]
puts "eco: [llength $sram_pins] SRAM inputs over their slew limit"
if {[llength $sram_pins]} {
  set before [net_shapes]
  set old_cells [cell_masters]
  global_route -start_incremental
  buffer_at_pins $sram_pins sg13g2_buf_4 eco_sram
  place_and_route $before $old_cells
  extract_routed final
}
check_antennas -report_file $::env(ECO_OUT_DIR)/eco_antenna.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
write_sdc $::env(ECO_OUT_DIR)/6_1_fill.sdc
