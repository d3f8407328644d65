# STIL test procedures of the block, with its scan chains as stitched in the database.
# openroad -no_init -exit scripts/write_test_view.tcl with TEST_VIEW_ODB and TEST_VIEW_DIR set.
set project [file dirname [file dirname [file normalize [info script]]]]
set database $::env(TEST_VIEW_ODB)
set view_dir $::env(TEST_VIEW_DIR)
if {![file isfile $database]} {
  puts stderr "no database $database"
  exit 1
}

source $project/flow/clock_domains.tcl
read_db $database
set block [ord::get_db_block]

# tester protocol guard, and the clock periods of design.json
set guard 320.0
set reset_low 120.0
set shift_period 40.0
set domains {dsp fec ring}
set selects {dsp 01 fec 10 ring 11}
set periods {}
# a level other than demod names its design file in LEVEL_DESIGN
set design [open [expr {[info exists ::env(LEVEL_DESIGN)] ? $::env(LEVEL_DESIGN) : "$project/design.json"}]]
set text [read $design]
close $design
foreach domain $domains {
  if {![regexp "\"port\": \"clk_$domain\",\\s*\"period_ns\": (\[0-9.\]+)" $text -> period]} {
    puts stderr "no period of clk_$domain in design.json"
    exit 1
  }
  dict set periods $domain $period
}

proc cycles_for {time period} {
  return [expr {int(ceil($time / $period - 1e-9))}]
}

proc ns {value} {
  return "'[string trimright [string trimright [format %.4f $value] 0] .]ns'"
}

proc quoted {names} {
  set words {}
  foreach name $names { lappend words "\"$name\"" }
  return $words
}

# the netlist's own names, without the database's escapes
proc cell_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ports by role
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  } else {
    lappend outputs [$bterm getName]
  }
}
proc by_bit {names} {
  return [lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
  }}} $names]
}
set inputs [by_bit $inputs]
set outputs [by_bit $outputs]

set clocks {clk_dsp clk_fec clk_ring}
set resets {rst_dsp_n rst_fec_n rst_ring_n}
set scan_inputs [lsearch -all -inline $inputs {scan_in\[*}]
set scan_outputs [lsearch -all -inline $outputs {scan_out\[*}]
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  puts stderr "[llength $scan_inputs] scan_in and [llength $scan_outputs] scan_out ports"
  exit 1
}
set controls {test_mode scan_en test_occ_sel[1] test_occ_sel[0]}
set test_inputs [concat $clocks $resets scan_clk $controls $scan_inputs]
foreach name $test_inputs {
  if {$name ni $inputs} {
    puts stderr "no input port $name"
    exit 1
  }
}
set data_inputs {}
foreach name $inputs {
  if {$name ni $test_inputs} { lappend data_inputs $name }
}
set data_outputs {}
foreach name $outputs {
  if {$name ni $scan_outputs} { lappend data_outputs $name }
}

# chains, traced forward from scan_in through buffers and inverters to each scan flop's SCD
proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc inverts {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|clkbuf|dlygate\w*)_[0-9]+$} $name]} { return 0 }
  if {[regexp {^sg13g2_(inv|clkinv)_[0-9]+$} $name]} { return 1 }
  return ""
}

# scan flop SCD pins and output ports a net reaches, with the inversion on the way
proc scan_loads {net parity} {
  set found {}
  set pending [list [list $net $parity]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master]} {
        if {$pin eq "SCD"} { lappend found [list cell $inst $parity] }
        continue
      }
      set inversion [inverts $master]
      if {$inversion eq "" || $pin ne "A"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$parity ^ $inversion}]]
        }
      }
    }
  }
  return $found
}

set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set starts [list [list $net 0]]
  set cells {}
  set marks {}
  set domain ""
  set inversion 0
  set ended 0
  while {!$ended} {
    set found {}
    foreach start $starts {
      lassign $start net parity
      if {$net ne "NULL"} { set found [concat $found [scan_loads $net $parity]] }
    }
    if {[llength $found] != 1} {
      set where [expr {[llength $cells] ? [cell_name [lindex $cells end]] : "scan_in\[$chain\]"}]
      puts stderr "chain $chain: [llength $found] scan loads after $where: $found"
      exit 1
    }
    lassign [lindex $found 0] kind target parity
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        puts stderr "chain $chain ends at $target"
        exit 1
      }
      set inversion $parity
      set ended 1
      continue
    }
    if {[dict exists $on_chain $target]} {
      puts stderr "chain $chain: [cell_name $target] is on chain [dict get $on_chain $target] already"
      exit 1
    }
    dict set on_chain $target $chain
    set clock [pin_net $target CLK]
    set cell_domain [expr {$clock eq "" ? "" : [clock_domain $clock]}]
    if {$cell_domain eq "" || ($domain ne "" && $cell_domain ne $domain)} {
      puts stderr "chain $chain: [cell_name $target] is clocked from '$cell_domain', not from $domain"
      exit 1
    }
    set domain $cell_domain
    lappend cells $target
    lappend marks $parity
    set starts [list [list [$target findITerm Q] 0] [list [$target findITerm Q_N] 1]]
    set next {}
    foreach start $starts {
      lassign $start iterm flip
      if {$iterm ne "NULL"} { lappend next [list [$iterm getNet] $flip] }
    }
    set starts $next
  }
  lappend chains [list $chain $domain $cells $marks $inversion]
  puts "chain $chain: $domain, [llength $cells] cells, inversion $inversion, ends on [cell_name [lindex $cells end]]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} continue
  incr scan_flops
  if {![dict exists $on_chain $inst]} {
    puts stderr "scan flop [cell_name $inst] is on no chain"
    exit 1
  }
}
puts "scan flops $scan_flops, all on chains"

# text
set file [file join $view_dir hermippe_demod.stil]
file mkdir $view_dir
set out [open $file w]
set script [file join scripts [file tail [info script]]]

puts $out "STIL 1.0;"
puts $out ""
puts $out "// generated by $script from [file tail [file dirname $database]]/[file tail $database], do not edit"
puts $out "Header {"
puts $out "  Title \"hermippe_demod test procedures\";"
puts $out "  Source \"generated by $script\";"
puts $out "}"
puts $out ""

# signals
puts $out "Signals {"
foreach name $inputs {
  if {$name in $scan_inputs} {
    puts $out "  \"$name\" In { ScanIn; }"
  } else {
    puts $out "  \"$name\" In;"
  }
}
foreach name $outputs {
  if {$name in $scan_outputs} {
    puts $out "  \"$name\" Out { ScanOut; }"
  } else {
    puts $out "  \"$name\" Out;"
  }
}
puts $out "}"
puts $out ""

set groups [list \
  functional_clocks $clocks \
  resets $resets \
  test_controls $controls \
  test_occ_sel {test_occ_sel[1] test_occ_sel[0]} \
  scan_inputs $scan_inputs \
  scan_outputs $scan_outputs \
  data_inputs $data_inputs \
  data_outputs $data_outputs \
  all_inputs $inputs \
  all_outputs $outputs]
puts $out "SignalGroups {"
dict for {group names} $groups {
  puts $out "  \"$group\" = '[join [quoted $names] { + }]';"
}
puts $out "}"
puts $out ""

# one table for shift and the quiet vectors, one for each free-running functional clock
puts $out "Timing {"
puts $out "  // scan_in moves 2 ns after the fall of scan_clk and scan_out is strobed 2 ns before its rise,"
puts $out "  // which keeps within the 22 ns outside delays of the scan ports"
puts $out "  WaveformTable \"shift\" {"
puts $out "    Period [ns $shift_period];"
puts $out "    Waveforms {"
puts $out "      \"all_inputs\" { 01 { '0ns' D/U; } }"
puts $out "      \"scan_clk\" { P { '0ns' D; [ns [expr {$shift_period * 0.45}]] U; [ns [expr {$shift_period * 0.95}]] D; } }"
puts $out "      \"all_outputs\" { LHX { '0ns' X; [ns [expr {$shift_period * 0.4}]] L/H/X; } }"
puts $out "    }"
puts $out "  }"
foreach domain $domains {
  set period [dict get $periods $domain]
  puts $out "  WaveformTable \"$domain\" {"
  puts $out "    Period [ns $period];"
  puts $out "    Waveforms {"
  puts $out "      \"all_inputs\" { 01 { '0ns' D/U; } }"
  puts $out "      \"clk_$domain\" { P { '0ns' D; [ns [expr {$period / 4}]] U; [ns [expr {$period * 3 / 4}]] D; } }"
  puts $out "      \"all_outputs\" { X { '0ns' X; } }"
  puts $out "    }"
  puts $out "  }"
}
puts $out "}"
puts $out ""

# chains
puts $out "ScanStructures {"
foreach entry $chains {
  lassign $entry chain domain cells marks inversion
  puts $out "  ScanChain \"chain$chain\" {"
  puts $out "    ScanLength [llength $cells];"
  puts $out "    ScanIn \"scan_in\[$chain\]\";"
  puts $out "    ScanOut \"scan_out\[$chain\]\";"
  puts $out "    ScanInversion $inversion;"
  puts $out "    ScanMasterClock \"scan_clk\";"
  puts $out "    Ann {* domain $domain, captured through occ_$domain from clk_$domain *}"
  puts $out "    ScanCells"
  set previous 0
  foreach inst $cells parity $marks {
    set mark [expr {$parity != $previous ? "! " : ""}]
    set previous $parity
    puts $out "      $mark\"[cell_name $inst]\""
  }
  puts $out "    ;"
  puts $out "  }"
}
puts $out "}"
puts $out ""

# clock pulses of one domain, the others held low
set running {}
foreach domain $domains {
  set pattern ""
  foreach clock $clocks { append pattern [expr {$clock eq "clk_$domain" ? "P" : "0"}] }
  dict set running $domain $pattern
}

# test setup: resets, then test_mode with every controller's clock running past the guard
set input_count [llength $inputs]
puts $out "MacroDefs {"
puts $out "  \"test_setup\" {"
puts $out "    W \"shift\";"
puts $out "    C { \"all_outputs\" = \\r[llength $outputs] X; }"
puts $out "    V { \"all_inputs\" = \\r$input_count 0; }"
puts $out "    // resets low with test_mode low clear the clock controllers"
puts $out "    Loop [cycles_for $reset_low $shift_period] { V { } }"
puts $out "    V { \"resets\" = 111; }"
puts $out "    V { \"test_mode\" = 1; }"
puts $out "    // each controller samples test_mode on its own clock and closes its gate"
foreach domain $domains {
  set period [dict get $periods $domain]
  puts $out "    W \"$domain\";"
  puts $out "    Loop [cycles_for $guard $period] { V { \"functional_clocks\" = [dict get $running $domain]; } }"
}
puts $out "    W \"shift\";"
puts $out "    V { \"functional_clocks\" = 000; }"
puts $out "  }"
puts $out "}"
puts $out ""

# shift and capture
set data_in_count [llength $data_inputs]
set data_out_count [llength $data_outputs]
puts $out "Procedures {"
puts $out "  \"load_unload\" {"
puts $out "    W \"shift\";"
puts $out "    C { \"all_outputs\" = \\r[llength $outputs] X; }"
puts $out "    // scan_en changes with scan_clk low, and the controllers then pass scan_clk to every tree"
puts $out "    V { \"test_mode\" = 1; \"scan_en\" = 1; \"scan_clk\" = 0; \"functional_clocks\" = 000; \"resets\" = 111; }"
puts $out "    Shift { V { \"scan_inputs\" = \\r$chain_count #; \"scan_outputs\" = \\r$chain_count #; \"scan_clk\" = P; } }"
puts $out "  }"
foreach domain $domains {
  set period [dict get $periods $domain]
  set cycles [cycles_for $guard $period]
  set select [dict get $selects $domain]
  puts $out "  \"capture_$domain\" {"
  puts $out "    W \"shift\";"
  puts $out "    C { \"all_outputs\" = \\r[llength $outputs] X; }"
  puts $out "    V { \"test_occ_sel\" = $select; \"scan_clk\" = 0; \"functional_clocks\" = 000; \"data_inputs\" = \\r$data_in_count #; }"
  puts $out "    V { \"data_outputs\" = \\r$data_out_count #; }"
  puts $out "    // test_occ_sel settles in occ_$domain for the guard before scan_en falls"
  puts $out "    W \"$domain\";"
  puts $out "    C { \"all_outputs\" = \\r[llength $outputs] X; }"
  puts $out "    Loop $cycles { V { \"functional_clocks\" = [dict get $running $domain]; } }"
  puts $out "    Ann {* occ_$domain passes exactly two clk_$domain pulses to its tree, [format %g $period] ns apart,"
  puts $out "           on the fourth and fifth rising edges of clk_$domain after scan_en falls (one edge later"
  puts $out "           when its synchronizer first samples the old value). The clk_$domain pin pulses here are the"
  puts $out "           controller's reference, not capture clocks. No other domain captures. *}"
  puts $out "    V { \"scan_en\" = 0; }"
  puts $out "    Loop [expr {$cycles - 1}] { V { } }"
  puts $out "    W \"shift\";"
  puts $out "    V { \"functional_clocks\" = 000; }"
  puts $out "  }"
}
puts $out "}"
close $out
puts "wrote $file"
