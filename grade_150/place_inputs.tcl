# pins at level demod's places
source [file join [file dirname [info script]] pin_places.tcl]

# input registers at the sample pins
# At 6.667 ns the port budget leaves 3.467 ns from the pin to the input register. Global placement
# spread the 66 input registers over 650 um towards their loads, so the select gates drove long
# wires (0.88 ns for one nor2b_1 into 82 fF). The registers are held in a block beside the pins
# during global placement, ordered by the height of their pins, and released after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set columns 4
set column_pitch [expr {round(24.0 * $dbu)}]
set left [expr {[$core xMin] + round(30.0 * $dbu)}]

proc pin_height {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return [expr {([$box yMin] + [$box yMax]) / 2}] }
  }
  error "place_inputs: pin $name is not placed"
}

set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_dsp/u_smp_in/x\\\[([0-9]+)\\\]} $name -> bit]} {
    lappend registers [list [pin_height "smp_data\[$bit\]"] $inst]
  } elseif {[regexp {^u_dsp/u_smp_in/x_(ok|live)} $name]} {
    lappend registers [list [pin_height smp_valid] $inst]
  }
}
if {[llength $registers] != 67} { error "place_inputs: [llength $registers] input registers, 67 expected" }

set registers [lsort -integer -index 0 $registers]
set rows [expr {([llength $registers] + $columns - 1) / $columns}]
set middle [expr {([lindex $registers 0 0] + [lindex $registers end 0]) / 2}]
set first_row [expr {([$core yMin] + (($middle - [$core yMin]) / $row_height - $rows / 2) * $row_height)}]
set index 0
foreach entry $registers {
  set inst [lindex $entry 1]
  set x [expr {$left + ($index % $columns) * $column_pitch}]
  set x [expr {$x - $x % $site_width}]
  set y [expr {$first_row + ($index / $columns) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "place_inputs: $index input registers held in $rows rows at the sample pins"
