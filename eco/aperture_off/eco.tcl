# functional ECO aperture_off on release 1.0's final layout
# The patched netlist is read from its dump. New logic is copied from it cone by cone, the 64 sample
# input gates keep their cells and only their select pins move, and gates left without loads are
# removed. Start cells do not move, and only nets whose pins changed are routed again.
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set out_dir $::env(APOFF_OUT_DIR)

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
define_corners slow typ fast
foreach {corner cells sram} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
                             fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros { read_liberty -corner $corner $sram_lib/${macro}_$sram.lib }
}
read_db $::env(APOFF_START_ODB)
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
source $project/flow/clock_domains.tcl
set ::env(DEMOD_CONSTRAINTS) $project/flow/constraints
set ::clock_tree_built 1

# patched netlist
set patch_ports {}
set patch_insts {}
set patch_driver {}
set dump [open $::env(APOFF_DUMP)]
while {[gets $dump line] >= 0} {
  if {[lindex $line 0] eq "port"} {
    lassign $line - name direction net
    dict set patch_ports $name $direction
    if {$direction eq "INPUT"} { dict set patch_driver $net [list port $name] }
    continue
  }
  lassign $line - name master pins
  dict set patch_insts $name [list $master $pins]
  foreach {pin net} $pins {
    if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set patch_driver $net [list inst $name $pin]
    }
  }
}
close $dump

proc sequential {master} { return [regexp {^(sg13g2_s?dfr|sg13g2_s?lgcp|sg13g2_dll|RM_IHPSG13)} $master] }

# registers of the release's own synthesized netlist; the flow removed those without loads
set base_registers {}
set dump [open $::env(APOFF_BASE_DUMP)]
while {[gets $dump line] >= 0} {
  if {[lindex $line 0] eq "inst" && [sequential [lindex $line 2]]} { dict set base_registers [lindex $line 1] 1 }
}
close $dump

proc patch_master {name} { return [lindex [dict get $::patch_insts $name] 0] }
proc patch_net {name pin} { return [dict get [lindex [dict get $::patch_insts $name] 1] $pin] }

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

# the clock tree's dummy loads have no loads of their own and stay
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
  }
  return [expr {$outputs > 0}]
}
set unloaded_at_start {}
foreach inst [$block getInsts] {
  if {[unloaded $inst]} { dict set unloaded_at_start [$inst getName] 1 }
}
puts "eco: [dict size $unloaded_at_start] cells without loads at the start"

remove_fillers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $project/flow/fastroute.tcl
global_route -start_incremental

# new cells and nets
set added {}
proc new_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
  lappend ::added $inst
  return $inst
}
proc new_net {} {
  return [odb::dbNet_create [ord::get_db_block] aperture_off_net_[incr ::net_count]]
}

# An input port feeds the logic through the buffer or hold delay cell at its pin.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [pin_net [[lindex $loads 0] getInst] X]
  }
  error "eco: port $name has no buffer of its own"
}

# The layout's net that carries a patched net: a port, the output of a register or macro that both
# have (registers keep their names), or else a gate copied from the patched netlist.
set mapped {}
set reused 0
proc layout_net {net} {
  if {[dict exists $::mapped $net]} { return [dict get $::mapped $net] }
  if {![dict exists $::patch_driver $net]} { error "eco: patched net $net has no driver" }
  set driver [dict get $::patch_driver $net]
  if {[lindex $driver 0] eq "port"} {
    set result [port_net [lindex $driver 1]]
  } else {
    lassign $driver - name pin
    set master [patch_master $name]
    set inst [[ord::get_db_block] findInst $name]
    if {[sequential $master]} {
      if {$inst eq "NULL"} { error "eco: register $name is neither in the layout nor created" }
      set result [pin_net $inst $pin]
      if {$result eq ""} {
        set result [new_net]
        [$inst findITerm $pin] connect $result
      }
    } else {
      set inputs {}
      foreach {copy_pin copy_net} [lindex [dict get $::patch_insts $name] 1] {
        if {$copy_pin ne $pin} { lappend inputs $copy_pin [layout_net $copy_net] }
      }
      set result [same_gate $master $inputs $pin]
      if {$result eq ""} {
        set copy [new_inst $master aperture_off_[incr ::inst_count]]
        set result [new_net]
        [$copy findITerm $pin] connect $result
        foreach {copy_pin copy_net} $inputs { [$copy findITerm $copy_pin] connect $copy_net }
      }
    }
  }
  dict set ::mapped $net $result
  return $result
}

# A gate of the layout with the same function on the same nets serves in place of a copy.
proc same_gate {master inputs output} {
  if {[llength $inputs] == 0} { return "" }
  set function [regsub {_[0-9]+$} $master {}]
  lassign $inputs first_pin first_net
  foreach iterm [$first_net getITerms] {
    set candidate [$iterm getInst]
    if {[regsub {_[0-9]+$} [[$candidate getMaster] getName] {}] ne $function} continue
    set same 1
    foreach {pin net} $inputs {
      set candidate_net [pin_net $candidate $pin]
      if {$candidate_net eq "" || $candidate_net ne $net} { set same 0 }
    }
    if {$same && [pin_net $candidate $output] ne ""} {
      incr ::reused
      return [pin_net $candidate $output]
    }
  }
  return ""
}

# a register of the layout by its name without the cell suffix
proc find_register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {\$.*} [$inst getName] {}] eq $prefix && [sequential [[$inst getMaster] getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $prefix" }
  return [lindex $found 0]
}

proc connect_cone {inst pin patched} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [layout_net $patched]
}

# registers that only the patched netlist has
# Each group joins the clock leaf and reset of its sibling registers, not the clock gate's output,
# which is ahead of the balanced leaves.
set sibling_stems {
  u_ring_node/ap_off {u_ring_node/est_en u_ring_node/eq_en u_ring_node/fec_cfg}
  u_cfg_dsp/u_bus/q {u_cfg_dsp/u_bus/q}
  u_cfg_dsp/u_copy/q {u_cfg_dsp/u_copy/q}
}
proc stem {name} { return [lindex [split [regsub {\$.*} $name {}] "\\"] 0] }
set new_flops {}
dict for {name entry} $patch_insts {
  if {![sequential [lindex $entry 0]] || [dict exists $base_registers $name]} continue
  if {![string match sg13g2_dfrbpq_* [lindex $entry 0]]} { error "eco: new register $name is a [lindex $entry 0]" }
  set group [stem $name]
  if {![dict exists $sibling_stems $group]} { error "eco: no sibling group for the new register $name" }
  lappend new_flops $name
}
puts "eco: [llength $new_flops] new registers: $new_flops"
if {[llength $new_flops] != 12} { error "eco: expected 12 new registers" }

set leaf_limit 8
proc least_loaded {insts pin} {
  set best ""
  foreach inst $insts {
    set net [pin_net $inst $pin]
    if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} { set best $net }
  }
  return $best
}
set leaf_buffers {}
proc sink_count {net} { return [expr {[llength [$net getITerms]] - 1}] }
foreach name $new_flops {
  set siblings {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] && [stem [$inst getName]] in [dict get $sibling_stems [stem $name]]} {
      lappend siblings $inst
    }
  }
  set flop [new_inst sg13g2_sdfrbp_1 $name]
  dict set flop_siblings $name $siblings
  set x 0
  set y 0
  foreach sibling $siblings {
    lassign [centre_of $sibling] sx sy
    incr x $sx
    incr y $sy
  }
  $flop setLocation [expr {$x / [llength $siblings]}] [expr {$y / [llength $siblings]}]
  $flop setPlacementStatus PLACED
  set q [new_net]
  [$flop findITerm Q] connect $q
  dict set mapped [patch_net $name Q] $q
}

foreach name $new_flops {
  set flop [$block findInst $name]
  set siblings [dict get $flop_siblings $name]
  connect_cone $flop D [patch_net $name D]

  # a tied reset gets a tie cell of its own, as the layout's registers have
  set reset [patch_net $name RESET_B]
  if {[lindex [dict get $patch_driver $reset] 0] eq "inst" && [string match sg13g2_tie* [patch_master [lindex [dict get $patch_driver $reset] 1]]]} {
    set tie [new_inst [patch_master [lindex [dict get $patch_driver $reset] 1]] ${name}_tie]
    $tie setLocation {*}[$flop getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [new_net]
    [$tie findITerm L_HI] connect $tie_net
    [$flop findITerm RESET_B] connect $tie_net
  } else {
    [$flop findITerm RESET_B] connect [least_loaded $siblings RESET_B]
  }
  [$flop findITerm SCE] connect [least_loaded $siblings SCE]

  # the sibling leaf with the most room
  set leaf ""
  foreach sibling $siblings {
    set net [pin_net $sibling CLK]
    if {[sink_count $net] < $leaf_limit && ($leaf eq "" || [sink_count $net] < [sink_count $leaf])} { set leaf $net }
  }
  if {$leaf eq ""} {
    set group [stem $name]
    if {![dict exists $leaf_buffers $group]} {
      set model [net_driver [pin_net [lindex $siblings 0] CLK]]
      set buffer [new_inst [[$model getMaster] getName] aperture_off_leaf_[llength [dict keys $leaf_buffers]]]
      [$buffer findITerm A] connect [pin_net $model A]
      [$buffer findITerm X] connect [new_net]
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
      dict set leaf_buffers $group $buffer
    }
    set leaf [pin_net [dict get $leaf_buffers $group] X]
  }
  [$flop findITerm CLK] connect $leaf
  puts "eco: $name clocked by [$leaf getName] ([sink_count $leaf] sinks)"
}

# x_ok, whose cone is small, is copied from the patched netlist
set count [llength $added]
connect_cone [find_register u_dsp/u_smp_in/x_ok] D [patch_net [[find_register u_dsp/u_smp_in/x_ok] getName] D]
puts "eco: cone of x_ok, [expr {[llength $added] - $count}] cells"

# The synthesized cones of req and the held bus's clock gate enable are each about 110 gates, so the
# compare is widened by hand. A transfer starts on the old condition or when the four new bus bits
# differ from AP_OFF while no request is outstanding. pending is unchanged, since while it is set
# the compare does not count.
proc gate {master connections} {
  set inst [new_inst $master aperture_off_[incr ::inst_count]]
  set output [new_net]
  foreach {pin net} $connections {
    if {$net eq "out"} { set net $output }
    [$inst findITerm $pin] connect $net
  }
  return $output
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set ring_bit $bit [pin_net [find_register "u_ring_node/ap_off\\\[$bit\\\]"] Q]
  dict set bus_bit $bit [pin_net [find_register "u_cfg_dsp/u_bus/q\\\[[expr {31 + $bit}]\\\]"] Q]
  dict set differs $bit [gate sg13g2_xor2_1 [list A [dict get $bus_bit $bit] B [dict get $ring_bit $bit] X out]]
}
set new_bits_differ [gate sg13g2_or4_1 [list A [dict get $differs 0] B [dict get $differs 1] C [dict get $differs 2] D [dict get $differs 3] X out]]
set request [find_register u_cfg_dsp/req]
set acknowledge [pin_net [find_register u_cfg_dsp/u_ack_sync/q] Q]
set partner [layout_net dsp_rst_in_ring_n]
set idle [gate sg13g2_xnor2_1 [list A [pin_net $request Q] B $acknowledge Y out]]
set new_start [gate sg13g2_and3_1 [list A $partner B $idle C $new_bits_differ X out]]
set gate_cell [$block findInst u_cfg_dsp/u_bus/g_gated.u_gate/u_gate]
set old_start [pin_net $gate_cell GATE]
set start [gate sg13g2_or2_1 [list A $old_start B $new_start X out]]
[$gate_cell findITerm GATE] connect $start
set toggle [gate sg13g2_nor2b_1 [list A $old_start B_N $new_start Y out]]
set request_next [pin_net $request D]
[$request findITerm D] disconnect
[$request findITerm D] connect [gate sg13g2_xor2_1 [list A $request_next B $toggle X out]]

# CONTROL read bits 7:4: the old register value, or AP_OFF when byte 1 addresses CONTROL
set address_high [gate sg13g2_nor4_1 [list A [port_net "ring_in_data\[7\]"] B [port_net "ring_in_data\[6\]"] C [port_net "ring_in_data\[5\]"] D [port_net "ring_in_data\[4\]"] Y out]]
set address_low [gate sg13g2_nor3_1 [list A [port_net "ring_in_data\[3\]"] B [port_net "ring_in_data\[2\]"] C [port_net "ring_in_data\[1\]"] Y out]]
set control [gate sg13g2_and3_1 [list A $address_high B $address_low C [port_net "ring_in_data\[0\]"] X out]]
for {set bit 0} {$bit < 4} {incr bit} {
  set register [find_register "u_ring_node/u_read_value/q\\\[[expr {4 + $bit}]\\\]"]
  if {![string match *PN0_ [$register getName]]} { error "eco: [$register getName] does not hold its value uninverted" }
  set old_value [pin_net $register D]
  [$register findITerm D] disconnect
  [$register findITerm D] connect [gate sg13g2_a21o_1 [list A1 $control A2 [dict get $ring_bit $bit] B1 $old_value X out]]
}
puts "eco: [llength $added] cells after the compare and the CONTROL read"

# per-aperture selects, in the polarity of the kept input gates
set valid [port_net smp_valid]
for {set aperture 0} {$aperture < 4} {incr aperture} {
  set select_gate [new_inst sg13g2_nor2b_2 aperture_off_select_gate_$aperture]
  set copy_q ""
  foreach name $new_flops {
    if {[string match "u_cfg_dsp/u_copy/q\\\[[expr {31 + $aperture}]\\\]*" [string map {\\ ""} $name]]} { set copy_q [pin_net [$block findInst $name] Q] }
  }
  if {$copy_q eq ""} { error "eco: no copy register for aperture $aperture" }
  [$select_gate findITerm A] connect $copy_q
  [$select_gate findITerm B_N] connect $valid
  set select_net [odb::dbNet_create $block aperture_off_select_$aperture]
  [$select_gate findITerm Y] connect $select_net
  dict set selects $aperture $select_gate
}

# The 64 input gates keep their cells and data nets. Each must take the data bit on one pin and
# smp_valid through buffers only on its other pin, which moves to its aperture's select.
set moved 0
for {set bit 0} {$bit < 64} {incr bit} {
  set data [port_net "smp_data\[$bit\]"]
  while 1 {
    set gates {}
    foreach iterm [$data getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend gates [$iterm getInst] }
    }
    if {[llength $gates] != 1} { error "eco: smp_data\[$bit\] feeds [llength $gates] gates" }
    set gate [lindex $gates 0]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$gate getMaster] getName]]} break
    set data [pin_net $gate X]
  }
  if {![regexp {^sg13g2_(nand2|and2)_} [[$gate getMaster] getName]]} { error "eco: input gate [$gate getName] is a [[$gate getMaster] getName]" }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq $data} continue
    set net [$iterm getNet]
    while {[set driver [net_driver $net]] ne ""} {
      if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { error "eco: select of [$gate getName] passes [$driver getName]" }
      set net [pin_net $driver A]
    }
    if {$net ne $valid && [$net getName] ne "smp_valid"} { error "eco: select of [$gate getName] is not smp_valid" }
    $iterm disconnect
    $iterm connect [$block findNet aperture_off_select_[expr {$bit / 16}]]
    incr moved
  }
}
puts "eco: $moved input gate selects moved"

# gates left without loads
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[sequential [$master getName]] || [$master getType] ne "CORE" || [dict exists $unloaded_at_start [$inst getName]] || ![unloaded $inst]} continue
    lappend removed [$inst getName]
    dict set removed_masters [$inst getName] [$master getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    set sweep 1
  }
}
puts "eco: [llength $removed] cells removed"
set listing [open $out_dir/aperture_off_removed.txt w]
foreach name $removed { puts $listing "$name [dict get $removed_masters $name]" }
close $listing

# Scan: the ring registers go at the end of chain 9 and the dsp registers at the end of the
# shortest dsp chain, ordered by distance from the chain's last register.
proc chain_end {index} {
  set port [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set buffer [net_driver $port]
  return $buffer
}
proc chain_length {index} {
  set length 0
  set net [pin_net [chain_end $index] A]
  while {[set driver [net_driver $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdfrbp_* $master]} {
      incr length
      set net [pin_net $driver SCD]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && ![string match port_buffer_* [$driver getName]]} {
      set net [pin_net $driver A]
    } else {
      break
    }
  }
  return $length
}
proc append_to_chain {index flops} {
  set buffer [chain_end $index]
  set previous [pin_net $buffer A]
  set last [net_driver $previous]
  while {![string match sg13g2_sdfrbp_* [[$last getMaster] getName]]} { set last [net_driver [pin_net $last A]] }
  set at [centre_of $last]
  while {[llength $flops] > 0} {
    set best ""
    foreach flop $flops {
      lassign [centre_of $flop] x y
      set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    [$best findITerm SCD] connect $previous
    set previous [pin_net $best Q]
    set at [centre_of $best]
    set flops [lsearch -all -inline -not -exact $flops $best]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
}
set ring_flops {}
set dsp_flops {}
foreach name $new_flops {
  set inst [$block findInst $name]
  if {[clock_domain [pin_net $inst CLK]] eq "ring"} { lappend ring_flops $inst } else { lappend dsp_flops $inst }
}
set shortest 0
for {set index 0} {$index < 8} {incr index} {
  dict set lengths $index [chain_length $index]
  if {[dict get $lengths $index] < [dict get $lengths $shortest]} { set shortest $index }
}
puts "eco: dsp chain lengths $lengths, [llength $dsp_flops] registers join chain $shortest"
puts "eco: ring chain 9 has [chain_length 9] registers, [llength $ring_flops] join it"
if {[llength $ring_flops] != 8 || [llength $dsp_flops] != 4} { error "eco: expected 8 ring and 4 dsp registers" }
append_to_chain 9 $ring_flops
append_to_chain $shortest $dsp_flops
puts "eco: chains now 9: [chain_length 9], $shortest: [chain_length $shortest]"

# new gates start at the centre of what they connect to
proc place_near {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [$neighbour getPlacementStatus] eq "UNPLACED"} continue
      lassign [centre_of $neighbour] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    if {[string match aperture_off_* [$inst getName]]} { place_near $inst }
  }
}

# only new cells move
proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize

# Repair: slew, setup and hold, on the new cells and nets only. Start cells and the nets whose pins did
# not change are held by dont_touch.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_sdc $::env(DEMOD_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} { read_spef -corner $corner $::env(APOFF_START_SPEF) }
# The loads of changed nets stay free, so that buffers can go in front of them.
set edited [net_shapes]
set touched {}
set free_loads {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL"} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $edited $name]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { dict set free_loads [[$iterm getInst] getName] 1 }
    }
    continue
  }
  $net setDoNotTouch 1
  lappend touched $net
}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && ![dict exists $free_loads [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend touched $inst
  }
}
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach object $touched { $object setDoNotTouch 0 }
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    puts "eco: start cell $name resized to [[$inst getMaster] getName]"
    incr resized
  }
}
puts "eco: $resized start cells resized"
legalize

# frozen figures the netlist patch gives
set added_names {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} { lappend added_names [$inst getName] }
}
set listing [open $out_dir/aperture_off_cells.txt w]
foreach name [lsort $added_names] { puts $listing "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $removed] { puts $listing "removed $name [dict get $old_cells $name]" }
close $listing
puts "eco: [llength $added_names] cells added, [llength $removed] removed"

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
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $out_dir/aperture_off_route_drc.rpt -verbose 0

# antennas on the new routes
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -output_drc $out_dir/aperture_off_route_drc.rpt -verbose 0
}
check_antennas -report_file $out_dir/aperture_off_antenna.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

puts "eco: after, with the rerouted nets counted without their wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $out_dir/6_1_fill.odb
write_sdc $out_dir/6_1_fill.sdc
