# Insertion delay and skew of each domain tree at the slow corner with 5% late OCV in one mode.
# openroad -exit scripts/check_clocks.tcl with CHECK_ODB, CHECK_MODE and CHECK_SPEF (the sign-off
# run's slow-corner extraction) set; exits 1 when a figure is over its limit or the extraction is
# missing. One session reads one mode, since the port delays taken from a reference pin cannot be
# read twice.

set insertion_limit 3.5
set skew_limit 0.6
if {![info exists ::env(CHECK_SPEF)] || ![file isfile $::env(CHECK_SPEF)]} {
  puts "check_clocks: FAIL no slow-corner extraction [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : {(CHECK_SPEF unset)}}]"
  exit 1
}
set project [file dirname [file dirname [file normalize [info script]]]]
# a level other than demod names its constraints folder in LEVEL_CONSTRAINTS
set constraints [expr {[info exists ::env(LEVEL_CONSTRAINTS)] ? [file normalize $::env(LEVEL_CONSTRAINTS)] : "$project/flow/constraints"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl
source $project/flow/clock_domains.tcl
set block [ord::get_db_block]

# sinks by controller: flops, gated registers and SRAM clock pins
set sinks {}
foreach inst [$block getInsts] {
  if {[string match occ_* [$inst getName]]} continue
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {!([$master isBlock] && $pin in {A_CLK B_CLK}) && !(![$master isBlock] && $pin eq "CLK" && [regexp {dfrbp} [$master getName]])} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "FAIL unclocked sink [$inst getName]/$pin"
      exit 1
    }
    set domain [clock_domain $net]
    if {$domain eq ""} {
      puts "FAIL no controller drives [$inst getName]/$pin"
      exit 1
    }
    dict lappend sinks $domain "[$inst getName]/$pin"
  }
}

set failures 0
set ::env(DEMOD_CONSTRAINTS) $constraints
set ::clock_tree_built 1
set mode $::env(CHECK_MODE)
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# the requirement's figures hold with OCV, so every clock path takes the 5% late derate
set_timing_derate -late 1.05
sta::worst_slack_cmd max
dict for {domain names} $sinks {
  set low ""
  set high ""
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL $mode $domain no clock at $name"
      incr failures
      continue
    }
    if {$low eq "" || $arrival < $low} { set low $arrival; set first $name }
    if {$high eq "" || $arrival > $high} { set high $arrival; set last $name }
  }
  if {$low eq ""} continue
  set insertion $high
  set skew [expr {$high - $low}]
  set pass [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
  if {!$pass} { incr failures }
  puts [format "%-4s %-7s %-4s sinks %5d insertion %.3f ns skew %.3f ns (earliest %s, latest %s)" \
    [expr {$pass ? "ok" : "FAIL"}] $mode $domain [llength $names] $insertion $skew $first $last]
}

if {$failures} {
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed"
