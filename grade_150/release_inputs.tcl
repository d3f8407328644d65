# input registers free again for legalization and repair
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_dsp/u_smp_in/x* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "release_inputs: $released input registers"

source [file join [file dirname [file dirname [file normalize [info script]]]] flow scan_stitch.tcl]
