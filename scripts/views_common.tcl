sta::set_thread_count 4

# the SRAM views of the fast corner are characterised at -55 C
proc corner_libraries {corner} {
  set sram_corner [string map {m40C m55C} $corner]
  set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  return $files
}

proc read_corner_libraries {corner} {
  foreach file [corner_libraries $corner] { read_liberty $file }
}

# The tree builder escapes the slashes in the names of its buffers and nets, and the sign-off
# extraction writes them plain, so the names are made plain before its SPEF is read.
proc read_final_db {odb} {
  read_db $odb
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
  }
}

# The extraction writes hierarchical names with '/' inside them and '|' as its divider.
proc read_corner_spef {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# clock-pin transition of the views
# The chip must drive every clock pin with at most this transition (20-80%, the kit's slew
# thresholds). It is what sg13g2_buf_8 gives at the heaviest clock pin (clk_fec, 72 fF at slow),
# rounded up to the next 10 ps for the chip's own wire. A single value for all corners would be
# 2.5 times the real edge at fast, which moves the fast tree by about 20 ps.
set clock_ports {clk_dsp clk_fec clk_ring scan_clk}
proc clock_transition {corner} {
  return [dict get {slow_1p08V_125C 0.080 typ_1p20V_25C 0.050 fast_1p32V_m40C 0.030} $corner]
}

# Both sides of a view comparison are timed in the same chip context: the SDC's loads on the
# outputs, the views' transition at the clock pins, and an ideal edge at every data input in place
# of its driving cells. The view's check and clock tree arcs are scalar, so a data input transition
# would reach only the flat side.
proc read_chip_sdc {file_name skip transition} {
  set in [open $file_name]
  set lines [split [read $in] \n]
  close $in
  set skipped 0
  foreach line $lines {
    if {[regexp {^set_driving_cell } $line] || ($skip ne "" && [regexp $skip $line])} {
      incr skipped
      continue
    }
    uplevel #0 $line
  }
  set_input_transition 0 [all_inputs]
  set_input_transition $transition [get_ports $::clock_ports]
  return $skipped
}

# worst setup and hold slack of each data port, or "-" where no path is timed
proc write_port_slacks {file_name} {
  set out [open $file_name w]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    if {[get_property $port direction] ni {input output}} continue
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set row [list [get_full_name $port] [get_property $port direction]]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e10 ? [format %.4f $slack] : "-"}]
    }
    puts $out [join $row \t]
  }
  close $out
}

proc read_table {file_name} {
  set rows {}
  set in [open $file_name]
  while {[gets $in line] >= 0} { dict set rows [lindex [split $line \t] 0] [lrange [split $line \t] 1 end] }
  close $in
  return $rows
}
