# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply in a placed database.
# openroad -exit scripts/check_flow.tcl with CHECK_ODB set; exits 1 when any item fails.

set project [file dirname [file dirname [file normalize [info script]]]]
# a level other than demod names its constraints folder in LEVEL_CONSTRAINTS
set constraints [expr {[info exists ::env(LEVEL_CONSTRAINTS)] ? [file normalize $::env(LEVEL_CONSTRAINTS)] : "$project/flow/constraints"}]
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

# one session a mode: the constraints of that mode and its endpoints that no path times
if {[info exists ::env(CHECK_MODE)]} {
  set ::env(DEMOD_CONSTRAINTS) $constraints
  tee -variable sdc_messages -quiet [list read_sdc $constraints/$::env(CHECK_MODE).sdc]
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|matched no} $line]} { puts "UNMATCHED $line" }
  }
  tee -variable setup_messages -quiet { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
  foreach line [split $setup_messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
    if {[regexp {^Warning|^Error} $line]} {
      puts "SETUP $line"
      continue
    }
    # an endpoint that only a set_max_delay reaches is timed, though check_setup lists it
    set pin [get_pins -quiet $line]
    if {$pin eq ""} { set pin [get_ports -quiet $line] }
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} continue
    puts "ENDPOINT $line"
  }
  exit 0
}

# constraints that match nothing, and endpoints that no mode times (scan ports are timed in shift only)
set unconstrained {}
set first_mode 1
foreach mode {func shift capture} {
  set report [exec env CHECK_MODE=$mode openroad -no_init -exit [info script] 2>@1]
  set mode_endpoints {}
  foreach line [split $report "\n"] {
    if {[regexp {^UNMATCHED (.*)} $line -> text]} {
      verdict "constraints match ($mode)" 0 $text
    } elseif {[regexp {^SETUP (.*)} $line -> text]} {
      verdict "check_setup ($mode)" 0 $text
    } elseif {[regexp {^ENDPOINT (.*)} $line -> name]} {
      lappend mode_endpoints $name
    }
  }
  if {$first_mode} {
    set unconstrained $mode_endpoints
    set first_mode 0
  } else {
    set unconstrained [lmap name $unconstrained { expr {$name in $mode_endpoints ? $name : [continue]} }]
  }
}
verdict "unconstrained endpoints" [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] in every mode"
foreach name [lrange $unconstrained 0 39] { puts "     $name" }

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
