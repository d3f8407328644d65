# One session reads one mode, since the port delays taken from a reference pin cannot be read twice.

set project [file dirname [file dirname [file normalize [info script]]]]
# a level other than demod names its constraints folder in LEVEL_CONSTRAINTS
set constraints [expr {[info exists ::env(LEVEL_CONSTRAINTS)] ? [file normalize $::env(LEVEL_CONSTRAINTS)] : "$project/flow/constraints"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner slow_1p08V_125C
if {[info exists ::env(EXCEPTIONS_CORNER)]} {
  set corner $::env(EXCEPTIONS_CORNER)
}
set mode $::env(EXCEPTIONS_MODE)

# libraries and layout
# The SRAM views are characterized at -55 C, and those are the kit's nearest to the fast corner.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_corner.lib
}
read_db $::env(EXCEPTIONS_ODB)

# exception log
# Every exception command is routed through a recorder while the SDC is read, so that each call is
# kept with its resolved objects and the SDC line it came from.
namespace eval ::exceptions {
  variable calls {}
}
set recorded {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_case_analysis set_clock_groups}
foreach command $recorded {
  rename ::sta::$command ::sta::original_$command
  proc ::sta::$command {args} [format {
    set args [::exceptions::record %1$s $args]
    uplevel 1 [linsert $args 0 ::sta::original_%1$s]
  } $command]
  catch {rename ::$command ""}
  proc ::$command {args} [format {
    uplevel 1 [linsert $args 0 ::sta::%1$s]
  } $command]
}

proc ::exceptions::record {command arguments} {
  variable calls
  set site ""
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} {
      set site "[file tail [dict get $frame file]]:[dict get $frame line]"
      break
    }
  }

  # read_sdc evaluates the lines of its own file at the top level, which leaves no file in the frames,
  # so the line is found by its text
  if {$site eq ""} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "eval" && [dict exists $frame proc] && [dict get $frame proc] eq "::sta::include_file"} {
        set file $::constraints/$::mode.sdc
        set source [open $file]
        set lines [split [read $source] \n]
        close $source
        set site "[file tail $file]:[expr {[lsearch -exact $lines [dict get $frame cmd]] + 1}]"
        break
      }
    }
  }

  # clock groups are named so that they can be undone one at a time
  if {$command eq "set_clock_groups" && "-name" ni $arguments} {
    lappend arguments -name exceptions_[llength $calls]
  }
  lappend calls [list $command $arguments $site]
  return $arguments
}

set ::env(DEMOD_CONSTRAINTS) $constraints
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(EXCEPTIONS_SPEF)]} {
  read_spef $::env(EXCEPTIONS_SPEF)
} else {
  estimate_parasitics -placement
}

if {![llength $::exceptions::calls]} {
  puts "report_exceptions: no exception read from $mode.sdc"
  exit 1
}

# worst slack of the mode as read
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [get_name $object]
  }
  return $name
}

# names with bit indices folded, a common prefix where there are many, and the count of objects
proc summary {objects} {
  set names {}
  foreach object $objects {
    set name [object_name $object]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_[A-Z0-9_]+_} $name {} name
    if {$name ni $names} { lappend names $name }
  }
  if {[llength $names] > 2} {
    set prefix [lindex $names 0]
    foreach name $names {
      while {$prefix ne "" && [string first $prefix $name] != 0} { set prefix [string range $prefix 0 end-1] }
    }
    if {$prefix ne ""} {
      set names [list "$prefix*"]
    }
  }
  set text [join $names " "]
  if {[llength $objects] > 1} { append text " ([llength $objects])" }
  return $text
}

# endpoint pins of the worst path to each endpoint, setup and hold
proc endpoints {side args} {
  set found {}
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000000 {*}$args] {
    dict set found [get_full_name [$path pin]] [get_property $path slack]
  }
  return $found
}

proc timing_state {} {
  set state {}
  foreach side {max min} {
    dict for {pin slack} [endpoints $side -unconstrained] {
      dict lappend state $pin $slack
    }
  }
  return $state
}

# endpoints changed between two states
# A slack must move by more than 1 ps to count, because an incremental update alone moves some slacks
# by 0.1 ps.
proc moved {before after} {
  if {[llength $before] != [llength $after]} { return 1 }
  foreach old $before new $after {
    if {abs($new - $old) > 0.001} { return 1 }
  }
  return 0
}

proc changed {before after} {
  set pins {}
  dict for {pin slacks} $after {
    if {![dict exists $before $pin] || [moved [dict get $before $pin] $slacks]} { lappend pins $pin }
  }
  dict for {pin slacks} $before {
    if {![dict exists $after $pin]} { lappend pins $pin }
  }
  return $pins
}

set timed [dict merge [endpoints max] [endpoints min]]

# path exceptions
# A path exception covers the endpoints that a path matching its -from, -through and -to reaches.
# The paths are searched for setup even where the exception is for hold only, because a hold false
# path leaves no hold path to find.
set rows {}
set covered {}
set deferred {}
foreach call $::exceptions::calls {
  lassign $call command arguments site
  if {$command in {set_disable_timing set_case_analysis set_clock_groups}} {
    lappend deferred $call
    continue
  }
  set search {}
  set scope {}
  set check [dict get {
    set_false_path "setup hold" set_max_delay setup set_min_delay hold set_multicycle_path setup
  } $command]
  set value ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through {
        set objects [lindex $arguments [incr index]]
        lappend search $word $objects
        lappend scope "[string range $word 1 end] [summary $objects]"
      }
      -setup { set check setup }
      -hold { set check hold }
      -ignore_clock_latency - -reset_path - -end - -start {}
      -comment { incr index }
      default {
        if {[string match -* $word]} {
          puts "report_exceptions: $site $command $word is not counted by this report"
          exit 1
        }
        set value $word
      }
    }
  }
  set pins [dict keys [endpoints max {*}$search]]
  foreach pin $pins { dict set covered $pin 1 }
  set kind [dict get {
    set_false_path "false path" set_max_delay "max delay" set_min_delay "min delay"
    set_multicycle_path multicycle
  } $command]
  lappend rows [list $site "$kind $value" [join $check /] [join $scope ", "] [llength $pins]]
}

# case analysis, disabled arcs and clock groups
# These cover the endpoints whose worst setup or hold slack changes, or that appear or vanish, when
# the one command is undone, together with the endpoints reached from a pin set to a constant. The
# command is made again before the next one is tried.
set reference [timing_state]
foreach call $deferred {
  lassign $call command arguments site
  switch -- $command {
    set_case_analysis {
      lassign $arguments value objects
      unset_case_analysis $objects
      set pins [changed $reference [timing_state]]
      lappend pins {*}[dict keys [endpoints max -unconstrained -from $objects]]
      set pins [lsort -unique $pins]
      lappend rows [list $site "case analysis $value" - [summary $objects] [llength $pins]]
    }
    set_disable_timing {
      unset_disable_timing {*}$arguments
      set pins [changed $reference [timing_state]]
      set objects [lindex $arguments end]
      set arc [lrange $arguments 0 end-1]
      lappend rows [list $site "disabled arc" - "[summary $objects] $arc" [llength $pins]]
    }
    set_clock_groups {
      set kind [lsearch -inline -regexp $arguments {^-(logically|physically)_exclusive$|^-asynchronous$}]
      unset_clock_groups $kind -name [lindex $arguments [lsearch -exact $arguments -name]+1]
      set pins [changed $reference [timing_state]]
      set groups {}
      foreach index [lsearch -all -exact $arguments -group] {
        lappend groups [summary [lindex $arguments $index+1]]
      }
      lappend rows [list $site "clock groups $kind" - [join $groups " | "] [llength $pins]]
    }
  }
  ::sta::original_$command {*}$arguments
  foreach pin $pins { dict set covered $pin 1 }
}

set restored [changed $reference [timing_state]]
if {[llength $restored]} {
  puts "report_exceptions: [llength $restored] endpoints differ after the exceptions were made again"
  exit 1
}

# table
set format "%-16s %-24s %-10s %-78s %9s"
puts [format $format "line" "exception" "check" "objects" "endpoints"]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
set timed_covered 0
foreach pin [dict keys $covered] {
  if {[dict exists $timed $pin]} { incr timed_covered }
}
puts [format "mode %s corner %s: %d exceptions, %d of %d timed endpoints excepted, %d more reached only without a case or disabled arc" \
  $mode $corner [llength $rows] $timed_covered [dict size $timed] [expr {[dict size $covered] - $timed_covered}]]
puts [format "mode %s corner %s: worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $mode $corner $setup_slack $hold_slack]
