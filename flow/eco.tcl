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
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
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

# connections before the edits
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
set before [net_shapes]
set old_cells {}
foreach inst [$block getInsts] { dict set old_cells [$inst getName] [[$inst getMaster] getName] }

remove_fillers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $project/flow/fastroute.tcl
global_route -start_incremental

# the platform's don't-use cells, and the level's own from its flow settings (ECO_DONT_USE)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {[info exists ::env(ECO_DONT_USE)] && [string trim $::env(ECO_DONT_USE)] ne ""} {
  set_dont_use $::env(ECO_DONT_USE)
}

# The port budgets are taken from a reference pin, which OpenSTA cannot unset, so one session reads
# one mode only: the flow mode, which holds the functional and the shift paths together.
read_sdc $::env(DEMOD_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} { read_spef -corner $corner $::env(ECO_SPEF) }
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# long routed nets
# The flow's repair sees only estimated wires, and a routed net can run longer than its estimate.
# Each net whose extracted slew or load breaks a limit, and each SRAM net that the flow left long,
# gets a buffer at its driver. Sign-off reads the slow corner at 1.12 times the extracted capacitance,
# so the cells' limits are tightened here by a sixth (SDC cannot do that for a macro's pins): at a
# tenth, a 476 um net read 320 fF at sign-off against its 300 fF limit.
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
set driven [drive_at_driver $long_nets eco_drive]
puts "eco: $driven long nets given a buffer at their driver"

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

# Hold is repaired to the flow's margin. Sign-off reads an input port's hold up to 0.05 ns lower than
# this session (its fast corner at 0.88 times the capacitance), so 0.1 ns had left +0.050 there.
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# only new and resized cells move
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

# reroute what changed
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

# antennas on the new routes
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_route_drc.rpt -verbose 0
}
check_antennas -report_file $::env(ECO_OUT_DIR)/eco_antenna.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

puts "eco: after, with the nets that changed counted without their wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
write_sdc $::env(ECO_OUT_DIR)/6_1_fill.sdc
