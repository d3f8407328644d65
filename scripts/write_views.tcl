# Hand-off views of the final layout: the LEF, or the Liberty of one corner.
# openroad -exit scripts/write_views.tcl with VIEW_ODB, VIEW_SPEF, VIEW_DIR and VIEW (lef, slow or fast).
# Each Liberty view is written in a session of its own with one corner loaded, since with both loaded
# the fast view takes the slow corner's clock-to-output.
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

read_db $::env(VIEW_ODB)
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hermippe_demod.lef
  exit
}

lassign [dict get $corner_files $::env(VIEW)] cells macros
read_liberty $platform/lib/$cells.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$macros.lib
}
set ::env(DEMOD_CONSTRAINTS) $project/flow/constraints
set ::clock_tree_built 1
read_sdc $project/flow/constraints/func.sdc
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name hermippe_demod_$::env(VIEW) $::env(VIEW_DIR)/hermippe_demod_$::env(VIEW).lib
