# pin sides
# Samples enter at mid-height of the west edge and the decoder port leaves at mid-height of the east
# edge. The ring is in the middle of the north edge. Clocks, resets and test pins sit on the west edge
# between the south window bank and the middle band, next to the chip's clock pads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set south_bank [[$block findInst xbank1/u_mem] getBBox]
set south_pair [[$block findInst ybank1/u_mem] getBBox]
set test_low [expr {[$south_bank yMax] / double($dbu) + 10.0}]
set test_high [expr {[$south_pair yMax] / double($dbu)}]

set middle [expr {$die_height / 2.0}]
set centre [expr {$die_width / 2.0}]

set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle - 80}] [expr {$middle + 80}]] \
  -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$middle - 60}] [expr {$middle + 60}]] \
  -pin_names [get_ports {dec_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre - 50}] [expr {$centre + 50}]] \
  -pin_names [get_ports {ring_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $test_low $test_high] \
  -pin_names [get_ports {clk_* rst_* scan_* test_*}]
