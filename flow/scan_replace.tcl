# scan flops
# Every register outside the clock controllers becomes the kit's scan flop before the power grid,
# because scan_replace crashes on IHP once the grid exists. The swap keeps each register's name, and it
# runs in a step that writes no SDC, so the exceptions written at the floorplan still find their
# registers. Scan data and enable stay open until the chains are stitched at placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} continue
  if {[string match $::env(SCAN_EXCLUDE) $name]} continue

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  incr replaced
}
puts "scan replacement: $replaced flops now $::env(SCAN_FLOP)"
