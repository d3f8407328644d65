source [file dirname [info script]]/views_common.tcl
set project [file dirname [file dirname [file normalize [info script]]]]
# a level other than demod names its constraints folder in LEVEL_CONSTRAINTS
set constraints [expr {[info exists ::env(LEVEL_CONSTRAINTS)] ? [file normalize $::env(LEVEL_CONSTRAINTS)] : "$project/flow/constraints"}]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir/sdc $out_dir/work

read_corner_libraries $corner
read_final_db $::env(HANDOFF_ODB)
read_corner_spef $::env(HANDOFF_SPEF)

# recorded constraints
# Each constraint command is recorded with its site in the mode's SDC and its objects turned into
# names while the SDC is read, then written again in the same order. The port budgets' reference
# pins are written out as the clock latency measured at them in this corner.
namespace eval handoff {
  variable calls {}
  variable sources {}
  variable finders {Port get_ports Pin get_pins Instance get_cells Clock get_clocks Net get_nets
    LibertyCell get_lib_cells LibertyPort get_lib_pins}
}

proc handoff::site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {}
}

# {objects TYPE NAMES} for a word that holds timer objects only, else the word itself
proc handoff::word {word} {
  if {[catch {llength $word} count] || $count == 0} { return [list text $word] }
  set kind ""
  set names {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] || ($kind ne "" && $type ne $kind)} {
      return [list text $word]
    }
    set kind $type
    lappend names [expr {$type eq "Pin" || $type eq "Instance" || $type eq "Port" ? [get_full_name $item] : [get_name $item]}]
  }
  if {![dict exists $handoff::finders $kind]} { error "no finder for $kind objects in: $word" }
  return [list objects $kind $names $word]
}

foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing
    set_clock_groups set_driving_cell set_load set_timing_derate set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set site [handoff::site]
    if {[llength $site]} { lappend handoff::calls [list COMMAND $site [lmap word $args { handoff::word $word }]] }
    uplevel 1 [linsert $args 0 handoff::real_COMMAND]
  }]
}

# Any other constraint in the mode's SDC stops the writer, so that none goes missing unnoticed.
foreach command {create_generated_clock set_clock_latency set_clock_transition set_input_transition
    set_max_transition set_max_capacitance set_max_fanout set_sense set_clock_sense set_logic_zero
    set_logic_one set_logic_dc set_min_pulse_width set_max_time_borrow set_clock_gating_check
    set_data_check set_resistance set_ideal_network set_ideal_latency set_wire_load_model
    set_operating_conditions group_path set_fanout_load set_port_fanout_number} {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {[llength [handoff::site]]} { error "COMMAND is not written to the hand-off SDC" }
    uplevel 1 [linsert $args 0 handoff::real_COMMAND]
  }]
}

set ::clock_tree_built 1
set ::env(DEMOD_CONSTRAINTS) $constraints
set mode_sdc $constraints/$mode.sdc
if {[catch {source $mode_sdc} error]} { puts $::errorInfo; exit 1 }

# reasons
# The section comment is the nearest comment block above the call that follows a blank line; a
# comment right above the call line is kept as well.
proc handoff::lines {file_name} {
  variable sources
  if {![dict exists $sources $file_name]} {
    set in [open $file_name]
    dict set sources $file_name [split [read $in] \n]
    close $in
  }
  return [dict get $sources $file_name]
}

proc handoff::comments {file_name line} {
  set lines [lines $file_name]
  set section {}
  set inline {}
  set index [expr {$line - 2}]
  while {$index >= 0} {
    if {![string match "#*" [string trim [lindex $lines $index]]]} { incr index -1; continue }
    set last $index
    while {$index > 0 && [string match "#*" [string trim [lindex $lines [expr {$index - 1}]]]]} { incr index -1 }
    set block [lmap text [lrange $lines $index $last] { string trim $text }]
    if {$index == 0 || [string trim [lindex $lines [expr {$index - 1}]]] eq ""} {
      set section $block
      break
    }
    if {$last == $line - 2 && ![llength $inline]} { set inline $block }
    incr index -1
  }
  return [list $section $inline]
}

proc handoff::objects {kind names} {
  # whole buses as one pattern
  if {$kind eq "Port"} {
    set buses {}
    foreach name $names {
      if {[regexp {^(\w+)\[\d+\]$} $name -> base]} { dict lappend buses $base $name }
    }
    dict for {base bits} $buses {
      if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
        set first [lsearch -exact $names [lindex $bits 0]]
        set names [lsearch -all -inline -not -regexp $names "^$base\\\[\\d+\\\]\$"]
        set names [linsert $names $first "$base\[*\]"]
      }
    }
  }
  if {[regexp {[\s{}\\]} [join $names ""]]} { error "names that need quoting: $names" }
  return "\[[dict get $handoff::finders $kind] {[join $names]}\]"
}

proc handoff::reference_latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} { error "no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

# a port delay with its reference pin turned into a number, once for each of -max and -min
proc handoff::port_delay {command words} {
  set sides {}
  set kept {}
  set delay ""
  set reference ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    lassign [lindex $words $index] kind value
    if {$kind eq "text" && $value in {-max -min}} { lappend sides [string range $value 1 end]; continue }
    if {$kind eq "text" && $value eq "-reference_pin"} {
      incr index
      set reference [lindex [lindex $words $index] 3]
      continue
    }
    if {$kind eq "text" && $value eq "-clock"} {
      lappend kept [lindex $words $index] [lindex $words [incr index]]
      continue
    }
    if {$kind eq "text" && $delay eq "" && [string is double -strict $value]} { set delay $value; continue }
    lappend kept [lindex $words $index]
  }
  if {![llength $sides]} { set sides {max min} }
  set written {}
  foreach side $sides {
    set value $delay
    # an input arrives after the reference pin's clock, an output is required before it
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    if {$reference ne ""} { set value [expr {$delay + $sign * [reference_latency $reference $side]}] }
    lappend written [list $command [format %.4f $value] -$side {*}[render $kept]]
  }
  return $written
}

proc handoff::render {words} {
  lmap word $words {
    if {[lindex $word 0] eq "objects"} { objects [lindex $word 1] [lindex $word 2] } else { lindex $word 1 }
  }
}

proc handoff::write {file_name environment} {
  global mode corner mode_sdc
  set out [open $file_name w]
  puts $out "# written by scripts/write_handoff_sdc.tcl from [file tail $mode_sdc] on the final layout, corner $corner"
  puts $out "set sdc_version 2.1"
  set last_section {}
  foreach call $handoff::calls {
    lassign $call command site words
    if {!$environment && $command in {set_driving_cell set_load set_timing_derate}} continue
    lassign [comments {*}$site] section inline
    if {$section ne $last_section} {
      puts $out ""
      puts $out [join $section \n]
      set last_section $section
    }
    if {[llength $inline]} { puts $out [join $inline \n] }
    if {$command in {set_input_delay set_output_delay}} {
      foreach line [port_delay $command $words] { puts $out [join $line] }
    } else {
      puts $out [join [concat $command [render $words]]]
    }
  }
  close $out
}

sta::worst_slack_cmd max
set stem hermippe_demod_${mode}_$corner
handoff::write $out_dir/sdc/$stem.sdc 1
handoff::write $out_dir/work/${stem}_model.sdc 0
write_port_slacks $out_dir/work/${stem}_source.slacks
puts "handoff: wrote $out_dir/sdc/$stem.sdc"
