# controller of a clock net, traced back through buffers and clock gates
set ::clock_controllers {occ_dsp/u_mux/u_mux dsp occ_fec/u_mux/u_mux fec occ_ring/u_mux/u_mux ring}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return "" }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc clock_domain {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set name [$driver getName]
    if {[dict exists $::clock_controllers $name]} { return [dict get $::clock_controllers $name] }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [pin_net $driver CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [pin_net $driver A]
    } else {
      return ""
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
