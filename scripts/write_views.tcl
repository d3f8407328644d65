source [file dirname [info script]]/views_common.tcl
set view_dir $::env(VIEW_DIR)

if {$::env(VIEW) eq "lef"} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $view_dir/hermippe_demod.lef
  exit
}

# One corner is loaded in each session, since with several the fast view takes the slow corner's
# clock-to-output. The view's constraints have no driving cell, no load and no derate. The clock
# pins get the transition that the chip must provide, so that the clock tree paths, the
# clock-to-output arcs and the input checks hold the tree's delay for that edge.
set corner $::env(VIEW)
set mode $::env(VIEW_MODE)
set side $::env(VIEW_SIDE)
set library hermippe_demod_${mode}_$corner
set work_dir $view_dir/work
file mkdir $view_dir/lib $work_dir

# on-chip variation
# write_timing_model ignores set_timing_derate, so the SDC's derates are carried by the delay
# calculation instead. Every instance gets the early cell derate as its process for the min
# analysis and the late one for the max analysis, which the Liberty copies below turn into the
# same factor on cell_rise and cell_fall. The extraction is read with its resistance unit scaled by
# the net derates. The max view is written so. The min view takes its outputs from a session in
# which both analyses are early, since write_timing_model writes the max arrival at an output only.
set derates {}
set in [open $view_dir/sdc/$library.sdc]
foreach line [split [read $in] \n] {
  if {[regexp {^set_timing_derate -(early|late) -(cell_delay|net_delay) ([\d.]+)$} $line -> edge kind factor]} {
    dict set derates $kind,$edge $factor
  }
}
close $in
foreach key {cell_delay,early cell_delay,late net_delay,early net_delay,late} {
  if {![dict exists $derates $key]} { error "the hand-off SDC sets no $key derate" }
}
set cell_factors [list [dict get $derates cell_delay,early] [dict get $derates cell_delay,late]]
set net_factors [list [dict get $derates net_delay,early] [dict get $derates net_delay,late]]
if {$side eq "early"} {
  lset cell_factors 1 [lindex $cell_factors 0]
  lset net_factors 1 [lindex $net_factors 0]
}

# Liberty copies with a process k-factor on cell delays only, so that slews and timing checks stay
# nominal as they do under set_timing_derate -cell_delay
set liberty_dir $work_dir/liberty_$corner
file mkdir $liberty_dir
foreach file [corner_libraries $corner] {
  set in [open $file]
  set text [read $in]
  close $in
  if {[regexp {k_process_cell_(rise|fall)} $text]} { error "$file has its own process factors" }
  if {![regsub {(\n[ \t]*nom_process[ \t]*:[ \t]*1(\.0*)?[ \t]*;)} $text "\\1\n  k_process_cell_rise : 1.0;\n  k_process_cell_fall : 1.0;" text]} {
    error "$file has no nominal process of 1"
  }
  set copy $liberty_dir/[file tail $file]
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}

read_final_db $::env(VIEW_ODB)

foreach analysis {min max} factor $net_factors {
  set in [open $::env(VIEW_SPEF)]
  set text [read $in]
  close $in
  if {![regexp {\n\*R_UNIT ([\d.eE+-]+) } $text -> unit]} { error "no R_UNIT in $::env(VIEW_SPEF)" }
  regsub {\n\*R_UNIT [\d.eE+-]+ } $text "\n*R_UNIT [expr {$unit * $factor}] " text
  set scaled $work_dir/${library}_${side}_$analysis.[pid].spef
  set out [open $scaled w]
  puts -nonewline $out $text
  close $out
  unset text
  read_corner_spef $scaled -$analysis
  file delete $scaled
}

read_sdc $work_dir/${library}_model.sdc
set clock_transition [clock_transition $corner]
set_input_transition $clock_transition [get_ports $clock_ports]
set instances [get_cells -hierarchical *]
foreach analysis {min max} factor $cell_factors {
  set_pvt -$analysis -process $factor $instances
}
puts "views: $side session, cell factors $cell_factors, net factors $net_factors, [llength $instances] instances, clock pins at $clock_transition ns"
puts "views: libraries [lsort [lmap library_file [get_libs *] { get_name $library_file }]]"

# The clock pins carry the transition as their max_transition, so that the chip's slew check
# holds the edge to what the view was characterised for.
if {$side eq "late"} {
  set max_lib $view_dir/lib/${library}_max.lib
  write_timing_model -library_name ${library}_max -cell_name hermippe_demod $max_lib
  set in [open $max_lib]
  set text [read $in]
  close $in
  set marked [regsub -all {\n([ \t]*)clock : true;} $text "\n\\1clock : true;\n\\1max_transition : $clock_transition;" text]
  if {$marked != [llength [all_clocks]]} { error "$max_lib has $marked clock pins for [llength [all_clocks]] clocks" }
  set out [open $max_lib w]
  puts -nonewline $out $text
  close $out
  exit
}
write_timing_model -library_name ${library}_early -cell_name hermippe_demod $work_dir/${library}_early.lib

# min view
# The max view with the early session's output pins, each group found by counting its braces
proc pin_groups {text} {
  set groups {}
  foreach {match name} [regexp -all -indices -inline {pin\("([^"]+)"\)\s*\{} $text] {
    set position [expr {[lindex $match 1] + 1}]
    set depth 1
    while {$depth} {
      if {![regexp -start $position -indices {[{}]} $text brace]} { error "unbalanced pin group" }
      set position [expr {[lindex $brace 0] + 1}]
      incr depth [expr {[string index $text [lindex $brace 0]] eq "\{" ? 1 : -1}]
    }
    dict set groups [string range $text {*}$name] [list [lindex $match 0] [expr {$position - 1}]]
  }
  return $groups
}

foreach kind {max early} {
  set in [open [expr {$kind eq "max" ? "$view_dir/lib/${library}_max.lib" : "$work_dir/${library}_early.lib"}]]
  set texts($kind) [read $in]
  close $in
  set groups($kind) [pin_groups $texts($kind)]
}
if {[lsort [dict keys $groups(max)]] ne [lsort [dict keys $groups(early)]]} { error "the max and early views have different pins" }
set text $texts(max)
set replaced 0
foreach entry [lsort -integer -decreasing -index 0 [lmap {pin range} $groups(max) { concat $range [list $pin] }]] {
  lassign $entry start end pin
  if {![regexp {direction : output;} [string range $text $start $end]]} continue
  set text [string replace $text $start $end [string range $texts(early) {*}[dict get $groups(early) $pin]]]
  incr replaced
}
if {![regsub "library \\(${library}_max\\)" $text "library (${library}_min)" text]} { error "no library name in the max view" }
set out [open $view_dir/lib/${library}_min.lib w]
puts -nonewline $out $text
close $out
puts "views: $view_dir/lib/${library}_min.lib takes $replaced output pins from the early session"
