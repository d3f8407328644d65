# scan chains by location
# Eight chains in the clk_dsp domain, one in clk_fec and one in clk_ring. A flop belongs to the domain
# of the controller whose clock mux drives its clock pin, through buffers and clock gates. The
# controllers' own flops are plain flops and stay off the chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master $::env(SCAN_FLOP)
set chains_per_domain {dsp 8 fec 1 ring 1}
set first_port {dsp 0 fec 8 ring 9}

source [file join [file dirname [info script]] clock_domains.tcl]

# flops by domain
set flops {dsp {} fec {} ring {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  set clock_net [pin_net $inst CLK]
  set domain [expr {$clock_net eq "" ? "" : [clock_domain $clock_net]}]
  if {$domain eq ""} {
    utl::error FLW 901 "scan stitch: no controller found for the clock of [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The order snakes through bands 40 um high, so each link stays short.
proc snake_order {members dbu} {
  set band [expr {40 * $dbu}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $entry 2] }
  return $order
}

# A synchronizer's first stage goes right before its second stage, so its output feeds that flop
# alone and no chain ends on it.
proc keep_synchronizers {order block} {
  set first_stages {}
  foreach inst $order {
    if {[regexp {/meta(\\\[[0-9]+\\\])?\$} [$inst getName]]} { lappend first_stages $inst }
  }
  foreach inst $first_stages {
    set partner [$block findInst [regsub {/meta(\\\[[0-9]+\\\])?\$} [$inst getName] {/q\1$}]]
    set index [lsearch -exact $order $inst]
    set order [lreplace $order $index $index]
    set at [expr {$partner eq "NULL" ? -1 : [lsearch -exact $order $partner]}]
    if {$at < 0} {
      utl::warn FLW 902 "scan stitch: no second stage found for [$inst getName]"
      set at 0
    }
    set order [linsert $order $at $inst]
  }
  return $order
}

# port buffers, placed at the pin for legalization
proc place_at_pin {buffer bterm} {
  set block [ord::get_db_block]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set row [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$row dy]}]
  set y [expr {max([$row yMin], ([$box yMin] - [$row yMin]) / $height * $height + [$row yMin])}]
  $buffer setLocation [[$block getCoreArea] xMin] $y
  $buffer setPlacementStatus PLACED
}

proc input_buffer {bterm} {
  set block [ord::get_db_block]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set outer [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $outer
  [$buffer findITerm X] connect $inner
  place_at_pin $buffer $bterm
  return $inner
}

proc output_buffer {bterm driver_net} {
  set block [ord::get_db_block]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_$name]
  [$buffer findITerm X] connect [$bterm getNet]
  [$buffer findITerm A] connect $driver_net
  place_at_pin $buffer $bterm
}

set scan_enable [input_buffer [$block findBTerm scan_en]]
input_buffer [$block findBTerm test_mode]

# Flops by x, each synchronizer first stage right before its second stage, so that the cut between two
# chains can keep them together.
proc order_by_x {members} {
  set names {}
  foreach member $members {
    dict set names [[lindex $member 0] getName] $member
  }
  set firsts {}
  set others {}
  foreach member $members {
    set name [[lindex $member 0] getName]
    set partner [regsub {/meta(\\\[[0-9]+\\\])?\$} $name {/q\1$}]
    if {$partner ne $name && [dict exists $names $partner]} {
      lappend firsts [list $member $partner]
    } else {
      lappend others $member
    }
  }
  set by_x [lsort -integer -index 1 $others]
  foreach first $firsts {
    lassign $first member partner
    set at [lsearch -exact -index 0 $by_x [lindex [dict get $names $partner] 0]]
    set by_x [linsert $by_x $at $member]
  }
  return $by_x
}

# the cut before index cut, moved past a first stage and its second stage
proc chain_cut {by_x cut} {
  set total [llength $by_x]
  while {$cut > 0 && $cut < $total} {
    set before [[lindex $by_x $cut-1 0] getName]
    set after [[lindex $by_x $cut 0] getName]
    if {[regsub {/meta(\\\[[0-9]+\\\])?\$} $before {/q\1$}] ne $after &&
        [regsub {/meta(\\\[[0-9]+\\\])?\$} $after {/q\1$}] ne $before} break
    incr cut
  }
  return $cut
}

dict for {domain members} $flops {
  set count [dict get $chains_per_domain $domain]
  set port [dict get $first_port $domain]
  set by_x [order_by_x $members]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [chain_cut $by_x [expr {$chain * $total / $count}]]
    set to [expr {[chain_cut $by_x [expr {($chain + 1) * $total / $count}]] - 1}]
    set order [keep_synchronizers [snake_order [lrange $by_x $from $to] $dbu] $block]

    # scan in
    set index [expr {$port + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [input_buffer $scan_in]

    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [pin_net $inst Q]
      if {$previous eq ""} {
        set previous [odb::dbNet_create $block scan_link_[incr ::scan_links]]
        [$inst findITerm Q] connect $previous
      }
    }

    # scan out, in place of the RTL's tie
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    foreach iterm [[$scan_out getNet] getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    output_buffer $scan_out $previous

    set last [lindex $order end]
    puts [format "scan chain %d: %s, %d flops, ends on %s" $index $domain [llength $order] [$last getName]]
  }
}
