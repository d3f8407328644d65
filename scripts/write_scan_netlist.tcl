set database $::env(SCAN_DATABASE)
set out $::env(SCAN_OUT)
set break_chain [expr {[info exists ::env(SCAN_BREAK)] ? $::env(SCAN_BREAK) : ""}]
set chain_count 10
set chain_domains {dsp dsp dsp dsp dsp dsp dsp dsp fec ring}

read_db $database
set block [ord::get_db_block]
puts "database $database"

# physical-only cells stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]]
        || [string match ENDCAP* [$master getType]]
        || [regexp {^sg13g2_(fill|decap|tap)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# buffers and delay cells pass A to X, inverters A to Y
proc pass_through {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|dlygate\w*)_[0-9]+$} $name]} { return 0 }
  if {[regexp {^sg13g2_inv_[0-9]+$} $name]} { return 1 }
  return ""
}

# domain of a clock net, from the controller's clock mux found behind buffers and clock gates
set ::domain_of_net {}
proc clock_domain {net} {
  set start $net
  if {[dict exists $::domain_of_net $start]} { return [dict get $::domain_of_net $start] }
  set domain ""
  for {set depth 0} {$depth < 64 && $domain eq ""} {incr depth} {
    set port [input_port_of $net]
    if {$port ne ""} { set domain "port:$port"; break }
    set driver [driver_of $net]
    if {$driver eq ""} { set domain "undriven"; break }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^occ_(dsp|fec|ring)/u_mux/} [$inst getName] -> controller]} { set domain $controller; break }
    if {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
      set net [net_of $inst CLK]
    } elseif {[pass_through $master] ne ""} {
      set net [net_of $inst A]
    } else {
      set domain "cell:[$inst getName]"
      break
    }
    if {$net eq ""} { set domain "open"; break }
  }
  if {$domain eq ""} { set domain "deep" }
  dict set ::domain_of_net $start $domain
  return $domain
}

# every scan flop of the block
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} { dict set scan_flops $inst 0 }
}

set summary [open $out/chains.txt w]
set detail [open $out/chain_flops.txt w]
set on_chains 0
set twice 0
set victim ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [lindex $chain_domains $chain]

  # back from scan_out through buffers, inverters and scan flops to a scan_in port
  set flops {}
  set parity 0
  set links 0
  set fault ""
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "" : [$bterm getNet]}]
  if {$net eq "" || $net eq "NULL"} { set fault "scan_out\[$chain\] has no net" }
  set visited {}
  while {$fault eq ""} {
    set port [input_port_of $net]
    if {$port ne ""} {
      if {$port ne "scan_in\[$chain\]"} { set fault "starts at port $port" }
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} { set fault "net [$net getName] is undriven"; break }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $master]} {
      if {[dict exists $visited $inst]} { set fault "loop at [$inst getName]"; break }
      dict set visited $inst 1
      if {$pin eq "Q_N"} { set parity [expr {!$parity}] }
      set flops [linsert $flops 0 [list $inst $pin]]
      set net [net_of $inst SCD]
      if {$net eq ""} { set fault "SCD of [$inst getName] is open"; break }
    } elseif {[pass_through $master] ne ""} {
      set parity [expr {$parity ^ [pass_through $master]}]
      incr links
      set net [net_of $inst A]
      if {$net eq ""} { set fault "input of [$inst getName] is open"; break }
    } else {
      set fault "driven by [$inst getName] ([$master getName] pin $pin)"
      break
    }
  }

  # domains, controller flops and synchronizer order along the chain
  set count {dsp 0 fec 0 ring 0 other 0}
  set controller 0
  set sync_faults 0
  set crossing 0
  set length [llength $flops]
  for {set index 0} {$index < $length} {incr index} {
    lassign [lindex $flops $index] inst pin
    set name [$inst getName]
    set clock [net_of $inst CLK]
    set domain [expr {$clock eq "" ? "open" : [clock_domain $clock]}]
    if {$domain in {dsp fec ring}} {
      dict incr count $domain
    } else {
      dict incr count other
    }
    if {[string match occ_* $name]} { incr controller }
    if {[dict get $scan_flops $inst] > 0} { incr twice }
    dict incr scan_flops $inst
    set note ""
    if {[regexp {^(.*)/meta(\\\[[0-9]+\\\])?\$} $name -> prefix bit]} {
      set next [expr {$index + 1 < $length ? [[lindex $flops $index+1 0] getName] : "scan_out"}]
      if {[lindex [split $next $] 0] ne "$prefix/q$bit"} {
        incr sync_faults
        set note ", first stage followed by $next"
        puts "chain $chain: synchronizer first stage $name is followed by $next"
      }
    }
    if {$domain ne $expected} {
      set note "$note, not $expected"
      if {[incr crossing] <= 5} { puts "chain $chain: $name is clocked from $domain" }
    }
    puts $detail "$chain $index $name $pin $domain$note"
  }
  incr on_chains $length

  if {$fault ne ""} { puts "chain $chain: broken, $fault, $length flops traced back from scan_out" }
  set last [expr {$length ? [[lindex $flops end 0] getName] : "-"}]
  puts [format "chain %d: %s, %d flops, %d buffers, parity %d, dsp %d fec %d ring %d other %d, controller %d, sync faults %d, ends on %s" \
    $chain [expr {$fault eq "" ? "traced" : "broken"}] $length $links $parity \
    [dict get $count dsp] [dict get $count fec] [dict get $count ring] [dict get $count other] \
    $controller $sync_faults $last]
  puts $summary [format "%d %d %d %d %d %d %d %d %d %d" $chain [expr {$fault eq ""}] $length $parity \
    [dict get $count dsp] [dict get $count fec] [dict get $count ring] [dict get $count other] \
    $controller $sync_faults]

  if {$chain eq $break_chain && $length > 0} { set victim [lindex $flops [expr {$length / 2}] 0] }
}

set unstitched 0
dict for {inst uses} $scan_flops {
  if {$uses == 0} {
    incr unstitched
    if {$unstitched <= 10} { puts "scan flop [$inst getName] is on no chain" }
  }
}
puts "scan flops [dict size $scan_flops], on chains $on_chains, on no chain $unstitched, on two chains $twice"
puts $summary "total [dict size $scan_flops] $unstitched $twice"
close $summary
close $detail

# a copy of the netlist with one scan link open
if {$victim ne ""} {
  puts "chain $break_chain: SCD of [$victim getName] left open in netlist_break.v"
  [$victim findITerm SCD] disconnect
  write_verilog -remove_cells $physical $out/netlist_break.v
}
