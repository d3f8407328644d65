# timing ECO on the routed database
# Slew, setup and hold are repaired at both corners on the extracted parasitics in the flow mode, in
# which the trees carry the functional clocks and scan_clk together. Only new and resized cells
# move, and only their nets are routed again.
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]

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

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The port budgets are taken from a reference pin, which OpenSTA cannot unset, so one session reads
# one mode only: the flow mode, which holds the functional and the shift paths together.
read_sdc $::env(DEMOD_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
puts "eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05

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

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

puts "eco: after, with the nets that changed counted without their wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
write_sdc $::env(ECO_OUT_DIR)/6_1_fill.sdc
