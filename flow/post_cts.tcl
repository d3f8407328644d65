source [file join [file dirname [info script]] clock_domains.tcl]
set block [ord::get_db_block]

proc loads {net} { return [expr {[llength [$net getITerms]] - 1}] }
proc is_buffer {inst} { return [expr {$inst ne "" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}] }

# SRAM clock pins onto leaf nets
# Each pin joins the leaf net of its read registers (its write registers for a write-only port)
# that is nearest and still under the fanout limit.
proc leaf_nets {flops} {
  set nets {}
  foreach flop $flops {
    set net [pin_net $flop CLK]
    if {$net ne "" && $net ni $nets && [is_buffer [net_driver $net]] && [loads $net] < 8} { lappend nets $net }
  }
  return $nets
}

set domain_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} { dict lappend domain_flops [clock_domain [pin_net $inst CLK]] $inst }
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set property [odb::dbStringProperty_find $sram clock_$pin]
    if {$property eq "NULL"} continue
    set domain [$property getValue]
    set port [string index $pin 0]

    set readers {}
    set writers {}
    foreach iterm [$sram getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${port}_* $name]} continue
      if {[string match ${port}_DOUT* $name]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] getName] eq $::env(SCAN_FLOP)} { lappend readers $inst }
        }
      } else {
        set driver [net_driver $net]
        if {$driver ne "" && [[$driver getMaster] getName] eq $::env(SCAN_FLOP)} { lappend writers $driver }
      }
    }
    set candidates [leaf_nets [expr {[llength $readers] ? $readers : $writers}]]
    if {![llength $candidates]} { set candidates [leaf_nets [dict get $domain_flops $domain]] }
    if {![llength $candidates]} { utl::error FLW 911 "no leaf net with room for [$sram getName]/$pin" }

    set clock_pin [$sram findITerm $pin]
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach net $candidates {
      lassign [centre_of [net_driver $net]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $clock_pin connect $best
    puts [format "clock pin %s/%s on %s, %.1f um from its driver" [$sram getName] $pin [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# leaf balance
# The tree builder gives each clock gate's branch a tree of its own, one or two levels deep, so gated
# registers arrive early. In func, with the tree's arrivals at the slow corner, the sinks on any net
# whose earliest is more than the window ahead of its domain's latest get one more buffer in front of
# them, as long as their own latest stays behind the domain's. Only the sinks move, since a net can
# also feed buffers further down. A few rounds of this bring the spread within the window.
# Each new buffer drives registers that can stand a few hundred um apart, and a small one gave up to
# 155 ps of clock slew at the typical corner once routed (limit 150), so each is the largest size.
set balance_window 0.40
set balance_master sg13g2_buf_8

# A few leaf nets reach sinks up to a millimetre apart (reset synchronizers, ring handshakes), and
# one buffer at the driver left 151 ps of clock slew at the far end. Sinks more than the reach from
# each other get a buffer each, placed among them.
set balance_reach 150
proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_groups {places reach} {
  set groups {}
  foreach place $places {
    lassign $place name x y
    set index -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        set index $i
        break
      }
    }
    if {$index < 0} {
      lappend groups [list $x $y {} 0 0]
      set index end
    }
    lassign [lindex $groups $index] seed_x seed_y names sum_x sum_y
    lset groups $index [list $seed_x $seed_y [linsert $names end $name] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  set result {}
  foreach group $groups {
    lassign $group seed_x seed_y names sum_x sum_y
    set count [llength $names]
    lappend result [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $names]
  }
  return $result
}
# The port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# SDC is read again here, once, since a second reading cannot replace them. The balance runs with
# the test controls held at func, and they are freed again for the repair.
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

proc domain_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match occ_* [$inst getName]]} continue
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$master isBlock] ? ($pin ni {A_CLK B_CLK}) : ($pin ne "CLK" || ![regexp {dfrbp} [$master getName]])} continue
      set domain [clock_domain $net]
      if {$domain ne ""} { dict lappend sinks $domain $iterm }
    }
  }
  return $sinks
}

set dbu [$block getDbUnitsPerMicron]
set padded 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set inserted 0
  dict for {domain iterms} [domain_sinks] {
    set arrivals {}
    set pins {}
    set latest 0.0
    foreach iterm $iterms {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set latest [expr {max($latest, $arrival)}]
      set net [[$iterm getNet] getName]
      lassign [centre_of_box [$iterm getBBox]] pin_x pin_y
      dict lappend arrivals $net $arrival
      dict lappend pins $net [list $name $pin_x $pin_y]
    }
    set earliest $latest
    dict for {net times} $arrivals {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set earliest [expr {min($earliest, $low)}]
      if {$low >= $latest - $balance_window || $high > $latest - 0.15} continue
      set driver [net_driver [$block findNet $net]]
      if {$driver eq "" || [string match occ_* [$driver getName]] || [string match *_trunk_* [$driver getName]]} continue
      set groups [sink_groups [dict get $pins $net] [expr {$balance_reach * $dbu}]]
      foreach group $groups {
        lassign $group x y names
        if {[llength $groups] == 1} { lassign [centre_of $driver] x y }
        insert_buffer -buffer_cell $balance_master -net $net -load_pins $names \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name clk_balance_${domain}_$padded -net_name clk_balance_net_${domain}_$padded
        incr inserted
        incr padded
      }
    }
    puts [format "leaf balance round %d %s: latest %.3f ns, spread %.3f ns" $round $domain $latest [expr {$latest - $earliest}]]
  }
  if {!$inserted} break
}
puts "leaf balance: $padded buffers"
detailed_placement

# repair after the tree, which the stock tree step skips
# Design repair runs again here against every corner's limits, with the margins that the extracted
# routes need, and long SRAM nets get a buffer at their driver first.
source [file join [file dirname [info script]] long_nets.tcl]
unset_case_analysis [get_ports {test_mode scan_en}]
puts "post_cts: [drive_at_driver [long_sram_nets] sram_drive] SRAM nets given a buffer at their driver"
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
