# SRAM placement
# The SRAMs form facing pairs on the north and south edges with the data-flow band between them.
# Every macro keeps its long side east-west; the lower one of each pair is mirrored (MX) so that
# both rows of pins, which lie on the macro's bottom edge, face the channel between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel 100.0

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [lindex [split [$inst getName] /] 0] $inst
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# lower-left corner on the site and track grid
proc put_sram {inst x y orient} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# window banks in the west, y banks at the east end of the x banks' span
foreach {x_name y_name side} {xbank0 ybank0 north xbank1 ybank1 south} {
  set x_bank [dict get $srams $x_name]
  set y_bank [dict get $srams $y_name]
  lassign [macro_size $x_bank] x_width x_height
  lassign [macro_size $y_bank] y_width y_height
  set y_left [expr {$core_x0 + $x_width - $y_width}]
  if {$side eq "north"} {
    put_sram $x_bank $core_x0 [expr {$core_y1 - $x_height}] R0
    put_sram $y_bank $y_left [expr {$core_y1 - $x_height - $channel - $y_height}] MX
  } else {
    put_sram $x_bank $core_x0 $core_y0 MX
    put_sram $y_bank $y_left [expr {$core_y0 + $x_height + $channel}] R0
  }
}

# frame buffers in the east, one pair on each edge
foreach {edge_name inner_name side} {fbuf0 fbuf1 north fbuf3 fbuf2 south} {
  set edge_buffer [dict get $srams $edge_name]
  set inner_buffer [dict get $srams $inner_name]
  lassign [macro_size $edge_buffer] width height
  set left [expr {$core_x1 - $width}]
  if {$side eq "north"} {
    put_sram $edge_buffer $left [expr {$core_y1 - $height}] R0
    put_sram $inner_buffer $left [expr {$core_y1 - 2 * $height - $channel}] MX
  } else {
    put_sram $edge_buffer $left $core_y0 MX
    put_sram $inner_buffer $left [expr {$core_y0 + $height + $channel}] R0
  }
}

# halos
# Cells keep 4 um off the pin edge, where the port registers sit, and 10 um off the other edges.
set pin_halo 4.0
set side_halo 10.0
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set bottom [expr {$pins_down ? $pin_halo : $side_halo}]
  set top [expr {$pins_down ? $side_halo : $pin_halo}]
  set x0 [expr {max([$core xMin], [$box xMin] - round($side_halo * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($bottom * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($side_halo * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($top * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# channel mouths
# A soft blockage 30 um deep at each end of a channel keeps global placement from packing the
# entrances, where every wire of the pair's pins has to pass.
set mouth 30.0
foreach {upper_name lower_name} {xbank0 ybank0 ybank1 xbank1 fbuf0 fbuf1 fbuf2 fbuf3} {
  set upper [[dict get $srams $upper_name] getBBox]
  set lower [[dict get $srams $lower_name] getBBox]
  set x0 [expr {max([$upper xMin], [$lower xMin])}]
  set x1 [expr {min([$upper xMax], [$lower xMax])}]
  set y0 [expr {[$lower yMax] + round($pin_halo * $dbu)}]
  set y1 [expr {[$upper yMin] - round($pin_halo * $dbu)}]
  set depth [expr {round($mouth * $dbu)}]
  foreach {left right} [list $x0 [expr {$x0 + $depth}] [expr {$x1 - $depth}] $x1] {
    set mouth_blockage [odb::dbBlockage_create $block $left $y0 $right $y1]
    $mouth_blockage setSoft
  }
}

# pins
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers Metal3 -ver_layers Metal2
