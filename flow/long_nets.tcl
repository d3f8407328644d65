source [file join [file dirname [info script]] clock_domains.tcl]

# SRAM nets whose driver and load stand far apart
# SRAM pins have the tightest limits (0.595 ns of input slew slow, 0.476 ns typical, 64 fF on an
# output), which the extraction at sign-off reads about a tenth worse than the flow's estimate, so
# an SRAM net whose driver and load stand more than 150 um apart (100 um for an output) gets a
# buffer at its driver, unless that driver is already a strong buffer.
proc long_sram_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $names} continue
      if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
      set driver [net_driver $net]
      if {$driver ne "" && [regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]} continue
      set reach [expr {[$iterm isOutputSignal] ? 100 : 150}]
      foreach other [$net getITerms] {
        if {$other eq $iterm || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} continue
        set pin [$iterm getBBox]
        set source [$other getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$source xMin] - [$source xMax]) / 2.0)
                            + abs(([$pin yMin] + [$pin yMax] - [$source yMin] - [$source yMax]) / 2.0)}]
        if {$distance > $reach * $dbu && [$net getName] ni $names} { lappend names [$net getName] }
      }
    }
  }
  return $names
}

# A strong buffer at the driver, so that the driver sees a short stub and the buffer drives the
# route. An SRAM output gets a small one, since its own limit is the load of the stub.
proc drive_at_driver {names prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driven 0
  foreach name $names {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || ![llength $loads]} continue
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set master [expr {[[[$driver getInst] getMaster] isBlock] ? "sg13g2_buf_2" : "sg13g2_buf_8"}]
    insert_buffer -buffer_cell $master -net $name -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_$driven -net_name ${prefix}_net_$driven
    incr driven
  }
  return $driven
}
