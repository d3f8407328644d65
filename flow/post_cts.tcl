source [file join [file dirname [info script]] clock_domains.tcl]
set block [ord::get_db_block]

proc loads {net} { return [expr {[llength [$net getITerms]] - 1}] }
proc is_buffer {inst} { return [expr {$inst ne "" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}] }

# clock gates one level up
# A gate takes the net that feeds its leaf buffer, where that net has room under the fanout limit,
# so the gate's delay stands in for the leaf buffer and gated registers end level with free ones.
set lifted 0
foreach gate [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]] || [string match occ_* [$gate getName]]} continue
  set leaf [pin_net $gate CLK]
  set leaf_buffer [net_driver $leaf]
  if {![is_buffer $leaf_buffer]} continue
  set parent [pin_net $leaf_buffer A]
  if {![is_buffer [net_driver $parent]] || [loads $parent] >= 8} continue
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $parent
  if {[loads $leaf] == 0} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  }
  incr lifted
}
puts "clock gates lifted one level: $lifted"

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

# port budgets after the tree
# The SDC measures port delays from the mean clock arrival, which exists only once the tree is built,
# so it is read again here before the timing repair that the stock tree step skips.
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
