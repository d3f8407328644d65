# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply in a placed database.
# openroad -exit scripts/check_flow.tcl with CHECK_ODB set; exits 1 when any item fails.

set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set failures 0
proc verdict {name pass figure} {
  global failures
  if {!$pass} { incr failures }
  puts [format "%-4s %-30s %s" [expr {$pass ? "ok" : "FAIL"}] $name $figure]
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# constraints that match nothing
set ::env(DEMOD_CONSTRAINTS) $project/flow/constraints
tee -variable sdc_messages -quiet [list read_sdc $project/flow/constraints/func.sdc]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched no)} $sdc_messages]
verdict "constraints match" [expr {$unmatched == 0}] "$unmatched warnings"
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matched no} $line]} { puts "     $line" }
}

# unconstrained endpoints and the rest of the setup checks
tee -variable setup_messages -quiet { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set setup_lines [lsearch -all -inline -not -regexp [split [string trim $setup_messages] "\n"] {^\s*$}]
verdict "check_setup clean" [expr {[llength $setup_lines] == 0}] "[llength $setup_lines] lines"
foreach line [lrange $setup_lines 0 39] { puts "     $line" }

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set on_grid [expr {[$box xMin] % 10 == 0 && [$box yMin] % 10 == 0}]
  set overlaps 0
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} { incr overlaps }
  }
  verdict "macro [$inst getName]" [expr {$inside && $fixed && $on_grid && !$overlaps}] \
    "inside $inside, fixed $fixed, on grid $on_grid, overlaps $overlaps"
  lappend macros $inst
}
verdict "macros present" [expr {[llength $macros] > 0}] "[llength $macros]"

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} { puts "     [$inst getName]/[[$iterm getMTerm] getName] open" }
    }
  }
}
verdict "supply pins connected" [expr {$open_supplies == 0}] "$open_supplies open"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict "power grid $net" $grid_ok [expr {$grid_ok ? "" : $message}]
}

if {$failures} {
  puts "check_flow: $failures failed"
  exit 1
}
puts "check_flow: all passed"
