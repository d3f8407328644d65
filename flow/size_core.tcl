# outline from the synthesized netlist
# The ABC buffers go first, so the core is sized on logic and SRAM area alone.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set core_width [expr {$core_height / $::env(CORE_ASPECT_RATIO)}]

# snap to whole sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "core sizing: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]
