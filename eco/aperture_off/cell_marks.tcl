# centres of the cells that the ECO added, in um, for the layout picture
read_db $::env(MARK_ODB)
set block [ord::get_db_block]
set start {}
set listing [open $::env(MARK_CELLS)]
while {[gets $listing line] >= 0} {
  if {[regexp {^added (\S+) } $line -> name]} { dict set start $name 1 }
}
close $listing
set out [open $::env(MARK_OUT) w]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} continue
  set box [$inst getBBox]
  puts $out "[expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
}
close $out
