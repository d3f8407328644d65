# Constraints of level demod_150, the 150 MHz clk_dsp grade. Sourced by func.sdc, shift.sdc,
# capture.sdc and flow.sdc of this folder, which set sdc_mode first; the modes are those of level
# demod (doc/specification.rst, Constraints). Every clk_dsp figure comes from dsp_period: the clock,
# its setup uncertainty (3%), the crossing bounds, the reset and test pin bounds; the flow settings
# (grade_150/config.mk) and the own simulations read the same value from this line.
set dsp_period 6.667
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_fec -period 10.0 [get_ports clk_fec]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
if {$sdc_mode in {shift flow}} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
}

set_clock_uncertainty -setup [format %.3f [expr {0.03 * $dsp_period}]] [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fec]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
if {$sdc_mode in {shift flow}} {
  set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode decode
# The controllers' clock mux select is test_mode & scan_en taken from the ports, so these two values
# choose the clock of every tree: func 0/0, shift 1/1 (scan_clk), capture 1/0 (functional pulses).
if {$sdc_mode ne "flow"} {
  set mode_pins [dict get {func {0 0} shift {1 1} capture {1 0}} $sdc_mode]
  set_case_analysis [lindex $mode_pins 0] [get_ports test_mode]
  set_case_analysis [lindex $mode_pins 1] [get_ports scan_en]
}

# In the flow mode both clocks pass every controller's mux, where only one of them can run.
if {$sdc_mode eq "flow"} {
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {clk_dsp clk_fec clk_ring}]
}

# The mux cells' arcs carry no condition on their select, so the case analysis alone lets the gated
# functional clocks through as well in shift. Their arc from the functional input is cut there, where
# scan_clk is the only clock that the trees carry in that mode.
if {$sdc_mode eq "shift"} {
  set_disable_timing -from A0 -to X [get_cells occ_*/u_mux/u_mux]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp clk_fec clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_* smp_* dec_ready ring_in_* scan_clk scan_en scan_in[*] test_*}]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sample port
if {$sdc_mode ne "shift"} {
  set dsp_reference [at_mean_arrival clk_dsp]
  set_input_delay {*}$dsp_reference -max 3.0 [get_ports {smp_data[*] smp_valid}]
  set_input_delay {*}$dsp_reference -min 0.0 [get_ports {smp_data[*] smp_valid}]
}

# decoder port
if {$sdc_mode ne "shift"} {
  set fec_reference [at_mean_arrival clk_fec]
  set_input_delay {*}$fec_reference -max 4.5 [get_ports dec_ready]
  set_input_delay {*}$fec_reference -min 0.0 [get_ports dec_ready]
  set_output_delay {*}$fec_reference -max 4.5 [get_ports {dec_data[*] dec_valid dec_sop}]
  set_output_delay {*}$fec_reference -min 0.0 [get_ports {dec_data[*] dec_valid dec_sop}]
}

# register ring
if {$sdc_mode ne "shift"} {
  set ring_reference [at_mean_arrival clk_ring]
  set_input_delay {*}$ring_reference -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
  set_input_delay {*}$ring_reference -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
  set_output_delay {*}$ring_reference -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
  set_output_delay {*}$ring_reference -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]
}

# scan ports outside shift
# The tester holds scan_in and does not read scan_out while scan_en is low, so each chain's ports get
# a nominal 1 ns outside the block against the clock of the chain's domain.
if {$sdc_mode ne "shift"} {
  foreach {ports clock} {{0 1 2 3 4 5 6 7} clk_dsp {8} clk_fec {9} clk_ring} {
    set chain_inputs [get_ports [lmap index $ports {string cat "scan_in\[$index\]"}]]
    set chain_outputs [get_ports [lmap index $ports {string cat "scan_out\[$index\]"}]]
    set chain_reference [at_mean_arrival $clock]
    set_input_delay {*}$chain_reference -max 1.0 $chain_inputs
    set_input_delay {*}$chain_reference -min 0.0 $chain_inputs
    set_output_delay {*}$chain_reference -max 1.0 $chain_outputs
    set_output_delay {*}$chain_reference -min 0.0 $chain_outputs
  }
}

# scan chains
if {$sdc_mode in {shift flow}} {
  set scan_reference [at_mean_arrival scan_clk]
  # in the flow mode these come on top of the nominal delays above
  set also [expr {$sdc_mode eq "flow" ? "-add_delay" : ""}]
  set_input_delay {*}$scan_reference -max 22.0 {*}$also [get_ports {scan_in[*]}]
  set_input_delay {*}$scan_reference -min 0.0 {*}$also [get_ports {scan_in[*]}]
  set_output_delay {*}$scan_reference -max 22.0 {*}$also [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_reference -min 0.0 {*}$also [get_ports {scan_out[*]}]
}

# test controls in the flow mode
# The tester changes scan_en and test_mode only while the clocks that their loads see are still, so
# they have no edge to meet. A bound of half a scan clock period keeps their trees short.
if {$sdc_mode eq "flow"} {
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# functional ports in shift
# The tester holds the data pins still while it shifts, and no port budget applies to them in this
# mode, so their paths are only bounded by one scan clock period.
if {$sdc_mode eq "shift"} {
  set held_inputs [get_ports {smp_data[*] smp_valid dec_ready ring_in_data[*] ring_in_valid}]
  set held_outputs [get_ports {dec_data[*] dec_valid dec_sop ring_out_data[*] ring_out_valid}]
  set_max_delay 40.0 -ignore_clock_latency -from $held_inputs
  set_false_path -hold -from $held_inputs
  set_max_delay 40.0 -ignore_clock_latency -to $held_outputs
  set_false_path -hold -to $held_outputs
}

# clock domain crossings
# The functional clocks are asynchronous. Each crossing ends in a synchronizer or a held bus, so only
# its delay needs a bound: the faster clock's period, counted without clock latency. Hold between
# unrelated clocks has no meaning and is dropped.
set crossing_bounds [list \
  clk_dsp clk_fec $dsp_period \
  clk_fec clk_dsp $dsp_period \
  clk_dsp clk_ring $dsp_period \
  clk_ring clk_dsp $dsp_period \
  clk_fec clk_ring 10.0 \
  clk_ring clk_fec 10.0]
foreach {launch capture bound} $crossing_bounds {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# asynchronous resets
# Each reset pin asserts asynchronously and is released through the synchronizers in func (and
# directly in the test modes), so its reach is bounded by its own domain's period and its removal is
# not timed against any clock.
foreach {reset bound} [list rst_dsp_n $dsp_period rst_fec_n 10.0 rst_ring_n 40.0] {
  set_max_delay $bound -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# capture domain select
# test_occ_sel is static during a pattern and enters every controller through a two-flop
# synchronizer, so it only needs a bound.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports {test_occ_sel[*]}]
set_false_path -hold -from [get_ports {test_occ_sel[*]}]

# estimator update registers
# The shadow weights are taken by their data pins only. A scan chain runs from an operand register
# into a shadow weight's scan input, and that hop is not part of the update path.
set weight_update u_dsp/u_estimator/u_weight_update
set estimator_operand [get_cells $weight_update/op_*]
set estimator_shadow [get_pins $weight_update/g_shadow*weight*/D]

# estimator weight update
# The operand register loads only at phase 0 of the 4-bit update counter and shadow weight u[3:2]
# loads only at phase 3, three edges later, from every one of the 16 counter values (scan-loaded ones
# included), and the aperture bits change only on the edge that ends phase 3. The proof follows
# "High-Level Synthesis with Behavioral Level Multi-Cycle Path Analysis", Section 3.2, Theorem 2, and
# the specification's section "Multicycle path".
if {$sdc_mode ne "shift"} {
  set_multicycle_path -setup 3 -from $estimator_operand -to $estimator_shadow
  # hold 2 keeps the hold check on the launch edge, the pair of the setup 3 above
  set_multicycle_path -hold 2 -from $estimator_operand -to $estimator_shadow
}
