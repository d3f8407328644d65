source [file dirname [info script]]/views_common.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW)
set view_mode $::env(VIEW_MODE)
set mode $::env(COMPARE_MODE)
set library hermippe_demod_${view_mode}_$corner
set stem hermippe_demod_${mode}_$corner
set sdc $view_dir/sdc/$stem.sdc

# flat side
# The final layout with the corner's extraction and the whole hand-off SDC, derates included
if {[info exists ::env(COMPARE_ODB)]} {
  read_corner_libraries $corner
  read_final_db $::env(COMPARE_ODB)
  read_corner_spef $::env(COMPARE_SPEF)
  read_chip_sdc $sdc "" [clock_transition $corner]
  write_port_slacks $view_dir/work/${stem}_context.slacks

  # clock arrival at every register and macro clock pin
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name $clocks]
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} continue
        set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
        set key $clock,$edge,$side
        if {![dict exists $arrivals $key]} { dict set arrivals $key $time }
        dict set arrivals $key [expr {$side eq "min" ? min($time, [dict get $arrivals $key]) : max($time, [dict get $arrivals $key])}]
      }
    }
  }
  set out [open $view_dir/work/${stem}_context.clocks w]
  dict for {key time} $arrivals { puts $out "[join [split $key ,] \t]\t[format %.4f $time]" }
  close $out
  puts "compare: flat timing of $stem written, [format %.3f [clock_transition $corner]] ns at the clock pins"
  exit
}

# view side
# Port slacks and insertion delays must lie within 25 ps of flat timing, half of the 50 ps hold
# uncertainty of every clock, so that a view error leaves at least half of it at the chip level.
set tolerance 0.025
set max_lib $view_dir/lib/${library}_max.lib
set min_lib $view_dir/lib/${library}_min.lib
if {[info exists ::env(COMPARE_MAX_LIB)]} { set max_lib $::env(COMPARE_MAX_LIB) }
if {[info exists ::env(COMPARE_MIN_LIB)]} { set min_lib $::env(COMPARE_MIN_LIB) }
read_liberty -max $max_lib
read_liberty -min $min_lib
set in [open $max_lib]
regexp {library \((\w+)\)} [read $in] -> max_library
close $in

# wrapper around the view
set buses {}
set directions {}
foreach pin [get_lib_pins $max_library/hermippe_demod/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } elseif {![dict exists $buses $name]} {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper $view_dir/work/${library}_wrapper.v
set out [open $wrapper w]
puts $out "module hermippe_demod_wrapper ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
puts $out "  hermippe_demod u_block ([join [lmap base [dict keys $buses] { string cat ".$base" "($base)" }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design hermippe_demod_wrapper

# constraints
# The block's own exceptions on inner pins and cells are part of the view, and so is its on-chip
# variation. The view's arcs are taken as they are, without the SDC's derates.
set skipped [read_chip_sdc $sdc {get_cells|get_pins|^set_timing_derate } [clock_transition $corner]]
puts "compare: $skipped lines left out, [format %.3f [clock_transition $corner]] ns at the clock pins"

# Ports that only a path delay bound times (resets, test_occ_sel, held ports in shift) have no
# counterpart in Liberty, whose arcs are all against a clock pin; they are listed and not compared.
set bounded {}
foreach line [split [read [set in [open $sdc]]][close $in] \n] {
  if {[regexp {^set_max_delay .*-(?:from|to) \[get_ports (?:\{([^\}]*)\}|(\S+))\]} $line -> braced plain]} {
    set patterns [expr {$braced ne "" ? $braced : $plain}]
    foreach port [get_ports $patterns] { lappend bounded [get_full_name $port] }
  }
}

set failures 0
set flat [read_table $view_dir/work/${stem}_context.slacks]
write_port_slacks $view_dir/work/${library}_${mode}_view.slacks
set view [read_table $view_dir/work/${library}_${mode}_view.slacks]

# ports
set worst {}
set uncovered {}
dict for {port row} $flat {
  if {$port in $bounded} continue
  regsub {\[\d+\]$} $port {} group
  set timed [expr {[dict exists $view $port] ? [dict get $view $port] : {- - -}}]
  foreach expected [lrange $row 1 2] found [lrange $timed 1 2] side {setup hold} {
    if {$expected eq "-"} continue
    if {$found eq "-"} {
      dict lappend uncovered $group $port/$side
      continue
    }
    set difference [expr {$found - $expected}]
    set key $group,$side
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $difference $port $expected $found]
    }
    if {abs($difference) > $tolerance} { incr failures }
  }
}
puts "compare: $library in $mode, view slack minus flat slack, ns"
dict for {key entry} $worst {
  lassign $entry difference port expected found
  set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
  puts [format "compare: %-4s %-16s %-5s %+8.4f  %-18s flat %9.4f view %9.4f" $verdict {*}[split $key ,] $difference $port $expected $found]
}
dict for {group ports} $uncovered {
  puts "compare: FAIL $group not timed by the view: [join $ports]"
  incr failures
}

if {[llength $bounded]} {
  puts "compare: not compared, bounded by set_max_delay only: [join [lsort -unique [lmap port $bounded { regsub {\[\d+\]$} $port {[*]} }]]]"
}

# insertion delay
# the max view's latest and the min view's earliest clock tree path, after the wrapper's own delay
# up to the clock pin
proc view_insertions {file_name} {
  set in [open $file_name]
  set text [read $in]
  close $in
  set found {}
  foreach {start stop} [concat {*}[regexp -all -indices -inline {pin\("\w+"\)} $text]] {
    set end [string first {pin("} $text [expr {$stop + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    regexp {pin\("(\w+)"\)} $body -> pin
    set pattern {timing_type : (\w+)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);}
    foreach {all type rise fall} [regexp -all -inline $pattern $body] {
      dict set found $pin,rise,$type $rise
      dict set found $pin,fall,$type $fall
    }
  }
  return $found
}
set insertions [dict merge [dict filter [view_insertions $min_lib] key *,min] [dict filter [view_insertions $max_lib] key *,max]]
set flat_clocks {}
set in [open $view_dir/work/${stem}_context.clocks]
while {[gets $in line] >= 0} {
  lassign [split $line \t] clock edge side time
  dict set flat_clocks $clock,$edge,$side $time
}
close $in
foreach clock [lsort -unique [lmap key [dict keys $flat_clocks] { lindex [split $key , ] 0 }]] {
  set vertex [lindex [[get_pins u_block/$clock] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      if {![dict exists $flat_clocks $clock,$edge,$side]} continue
      set expected [dict get $flat_clocks $clock,$edge,$side]
      if {![dict exists $insertions $clock,$edge,$side]} {
        puts "compare: FAIL $clock $edge $side insertion missing in the view"
        incr failures
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      set driver [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
      set found [expr {$driver + [dict get $insertions $clock,$edge,$side]}]
      set difference [expr {$found - $expected}]
      set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
      if {$verdict eq "FAIL"} { incr failures }
      puts [format "compare: %-4s %-16s %-5s %+8.4f  insertion %-4s      flat %9.4f view %9.4f" $verdict $clock $side $difference $edge $expected $found]
    }
  }
}

if {$failures} {
  puts "compare: FAIL $failures differences over [format %.3f $tolerance] ns for $library in $mode"
  exit 1
}
puts "compare: PASS $library in $mode within [format %.3f $tolerance] ns"
