# the patched synthesized netlist, flattened and written one instance a line for the ECO
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_typ_1p20V_25C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_verilog $::env(PATCH_NETLIST)
link_design hermippe_demod

set block [ord::get_db_block]
set out [open $::env(PATCH_DUMP) w]
foreach bterm [$block getBTerms] {
  puts $out [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
}
set count 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  puts $out [list inst [$inst getName] [[$inst getMaster] getName] $pins]
  incr count
}
close $out
puts "dump: $count instances of the patched netlist"
