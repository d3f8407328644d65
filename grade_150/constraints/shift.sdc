set sdc_mode shift

if {[info exists ::env(DEMOD_CONSTRAINTS)]} {
  source $::env(DEMOD_CONSTRAINTS)/demod.sdc
} else {
  source grade_150/constraints/demod.sdc
}
