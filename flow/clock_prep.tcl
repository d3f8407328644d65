source [file join [file dirname [info script]] clock_domains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ::west_x [expr {[$core xMin] + 20 * $dbu}]

# sinks of each domain
set sinks {dsp {} fec {} ring {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} continue
  dict lappend sinks [clock_domain [pin_net $inst CLK]] $inst
}

# controller places
# occ_dsp goes to the centre of its registers, occ_ring to the ring node's registers, and occ_fec to
# the middle of the east band between the frame buffer pairs, where the read side starts.
proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre_of $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {int($x / [llength $insts])}] [expr {int($y / [llength $insts])}]]
}
set east_band [[$block findInst fbuf1/u_mem] getBBox]
set targets [dict create \
  dsp [mean_place [dict get $sinks dsp]] \
  fec [list [expr {[$east_band xMin] + 60 * $dbu}] $::middle_y] \
  ring [mean_place [dict get $sinks ring]]]

foreach domain {dsp fec ring} {
  lassign [dict get $targets $domain] x y
  foreach inst [$block getInsts] {
    if {![string match occ_$domain/* [$inst getName]]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "clock controller occ_%s at %.1f %.1f" $domain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# clock trunks
# Each trunk runs north along the west edge to the middle band, east along it and then to the
# controller, with a buffer every 300 um. Its nets carry double width and spacing on Metal4 and
# Metal5 and are kept out of later repair.
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::step [expr {300 * $dbu}]
set ::trunk_nets {}

proc trunk_points {start end} {
  lassign $start x0 y0
  lassign $end x1 y1
  set corners [list $start [list $::west_x $y0] [list $::west_x $::middle_y] [list $x1 $::middle_y] $end]
  set points {}
  set travelled 0
  set next $::step
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    while {$length > 0 && $next <= $travelled + $length} {
      set t [expr {double($next - $travelled) / $length}]
      lappend points [list [expr {int($ax + $t * ($bx - $ax))}] [expr {int($ay + $t * ($by - $ay))}]]
      incr next $::step
    }
    incr travelled $length
  }
  return $points
}

# The loads of from_net move to the trunk's last net, which is returned.
proc build_trunk {name from_net start end loads} {
  set block [ord::get_db_block]
  set previous $from_net
  set index 0
  foreach point [trunk_points $start $end] {
    set buffer [odb::dbInst_create $block $::trunk_master ${name}_trunk_$index]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_trunk_net_$index]
    [$buffer findITerm X] connect $previous
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend ::trunk_nets $previous
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  return $previous
}

proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set x [expr {max([[[ord::get_db_block] getCoreArea] xMin], [$box xMin])}]
  return [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# functional clocks, from the pin to the controller's own flops and gate
set trunk_ends {}
foreach {port domain} {clk_dsp dsp clk_fec fec clk_ring ring} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] { lappend loads $iterm }
  lappend ::trunk_nets $net
  lappend trunk_ends [build_trunk $port $net [port_place $port] [dict get $targets $domain] $loads]
}

# scan clock, one trunk from the port (or its buffer, where the flow gave it one) to each controller's mux
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_root $scan_net
set scan_start [port_place scan_clk]
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    set scan_root [pin_net $inst X]
    set scan_start [centre_of $inst]
  }
}
lappend ::trunk_nets $scan_net
if {$scan_root ne $scan_net} { lappend ::trunk_nets $scan_root }
foreach domain {dsp fec ring} {
  set mux_pin [[$block findInst occ_$domain/u_mux/u_mux] findITerm A1]
  build_trunk scan_clk_$domain $scan_root $scan_start [dict get $targets $domain] [list $mux_pin]
}

# the controllers' own nets get a small tree below the trunk
foreach net $::trunk_nets {
  if {$net in $trunk_ends} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
puts "clock trunks: [llength $::trunk_nets] nets"

# SRAM clock pins
# They leave the tree builder's view and are joined to leaf nets by their read registers afterwards,
# so that they are clocked level with those registers and not by a separate, earlier macro tree.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set domain [clock_domain [$iterm getNet]]
    odb::dbStringProperty_create $inst clock_$pin $domain
    $iterm disconnect
  }
}

detailed_placement

# The controllers and trunks stay where they are. Left free, a later legalization moved the fec
# clock mux 270 um from its gate, which put 0.5 ns more on that tree's insertion delay.
foreach inst [$block getInsts] {
  if {[string match occ_* [$inst getName]] || [string match *_trunk_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# nets below the controllers and the clock gates
set tree_nets $trunk_ends
foreach domain {dsp fec ring} {
  lappend tree_nets [pin_net [$block findInst occ_$domain/u_mux/u_mux] X]
}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  if {[string match occ_* [$inst getName]]} continue
  set net [pin_net $inst GCLK]
  # the tree builder looks names up literally, so escaped brackets go
  if {[string first "\\" [$net getName]] >= 0} { $net rename [regsub -all {\\\[|\\\]} [$net getName] _] }
  lappend tree_nets $net
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap net $tree_nets {$net getName}]}"
puts "clock tree nets: [llength $tree_nets]"
