include = "signoff/demod.limits.toml"
design = "eco/aperture_off/design.json"
patience = 4

# release 1.1: the aperture_off ECO on release 1.0's final layout
[files]
synth = "build/aperture_off/flow/results/ihp-sg13g2/hermippe_demod/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hermippe_demod/aperture_off/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hermippe_demod/aperture_off/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/hermippe_demod/eco/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_cfg_dsp.u_bus.q[31]$_DFF_P_",
  "u_cfg_dsp.u_bus.q[32]$_DFF_P_",
  "u_cfg_dsp.u_bus.q[33]$_DFF_P_",
  "u_cfg_dsp.u_bus.q[34]$_DFF_P_",
  "u_cfg_dsp.u_copy.q[31]$_DFF_PN0_",
  "u_cfg_dsp.u_copy.q[32]$_DFF_PN0_",
  "u_cfg_dsp.u_copy.q[33]$_DFF_PN0_",
  "u_cfg_dsp.u_copy.q[34]$_DFF_PN0_",
  "u_ring_node.ap_off[0]$_DFFE_PN0P_",
  "u_ring_node.ap_off[1]$_DFFE_PN0P_",
  "u_ring_node.ap_off[2]$_DFFE_PN0P_",
  "u_ring_node.ap_off[3]$_DFFE_PN0P_",
  "u_dsp.u_smp_in._168_",
  "u_dsp.u_smp_in.place8305",
  "u_dsp.u_smp_in.place8306",
  "u_dsp.u_smp_in.place8307",
  "u_dsp.u_smp_in.place8308",
  "u_dsp.u_smp_in.place8309",
  "u_dsp.u_smp_in.place8310",
  "u_dsp.u_smp_in.place8311",
  "u_dsp.u_smp_in.place8312",
  "u_dsp.u_smp_in.place8313",
  "u_dsp.u_smp_in.place8314",
]
reason = "The twelve registers of AP_OFF (ring register, held bus, dsp copy) are new sinks of the clock tree, each on a leaf of its sibling registers. The smp_valid buffers and the inverter of the old x_ok input lost their loads when the 64 input gates' selects moved to the four aperture selects and x_ok took its new cone, so they were removed."

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1000

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the ten chains are stitched at placement; the ECO's registers join the ends of chains 9 and 0"

# The faults act on the patched copy, which make aperture-off-source leaves in build/aperture_off/src.
# Each is applied there by its build step, since patch will not follow the build link.
[[fault]]
name = "drop_codeword"
build = "patch -s -p1 -d build/aperture_off/src < eco/aperture_off/faults/drop_codeword.patch"
fails = "bench"

# the symbol phase must be 0 through the first window after rst_dsp_n (see the verification document,
# Reset mechanisms); the patch is level demod's, since the aperture_off patches leave the detector as it is
[[fault]]
name = "phase_kept_in_reset"
build = "patch -s -p1 -d build/aperture_off/src < tests/faults/phase_kept_in_reset.patch"
fails = "bench:run/test=reset_transfer"

# only a STATUS read inside the first window after rst_dsp_n can show this one
[[fault]]
name = "status_phase_kept_in_reset"
build = "patch -s -p1 -d build/aperture_off/src < tests/faults/status_phase_kept_in_reset.patch"
fails = "bench:run/test=reset_transfer"

# the ports cannot show this fault (see the verification document, Reset mechanisms)
[[fault]]
name = "no_resend_after_ring_reset"
build = "patch -s -p1 -d build/aperture_off/src < eco/aperture_off/faults/no_resend_after_ring_reset.patch"
command = "make aperture-off-monitor-sims"
says = "no configuration transfer within 2 clk_ring cycles after the ring reset ended"

# finding E1: the weights decay while every aperture is removed and never come back
[[fault]]
name = "no_x_ok_term"
build = "patch -s -p1 -d build/aperture_off/src < eco/aperture_off/faults/no_x_ok_term.patch"
fails = "bench"

# runs with monitors bound inside the design, for the coverage and mutants checks
[[extra_bench]]
top = "hermippe_demod_tb"
files = ["build/aperture_off/src/tb/hermippe_demod_tb.sv", "build/aperture_off/src/tb/demod_monitors.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=config_resend +monitors +cases=build/aperture_off/src/tests/cases",
  "+test=ap_off_latency +monitors +cases=build/aperture_off/src/tests/cases",
  "+test=power_up +short_power_up +monitors +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +cases=build/aperture_off/src/tests/cases",
  "+test=power_up +short_power_up +monitors +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +cases=build/aperture_off/src/tests/cases",
  "+test=power_up +short_power_up +monitors +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/aperture_off/src/tests/cases",
  "+test=power_up +short_power_up +monitors +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +cases=build/aperture_off/src/tests/cases",
  "+test=reset_random +rounds=2 +short_power_up +monitors +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +cases=build/aperture_off/src/tests/cases",
  "+test=reset_random +rounds=2 +short_power_up +monitors +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +cases=build/aperture_off/src/tests/cases",
  "+test=reset_random +rounds=2 +short_power_up +monitors +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/aperture_off/src/tests/cases",
  "+test=reset_random +rounds=2 +short_power_up +monitors +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +cases=build/aperture_off/src/tests/cases",
]

# Outside shift the tester holds scan_in and does not read scan_out. The specification's limits budget
# these ports in shift only, so the SDC's nominal 1 ns against each chain's clock is stated here.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clock domain crossings
[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_dsp_n", "rst_fec_n", "rst_ring_n"]
reason = "in the test modes the reset synchronizers are bypassed and every reset comes from its pin, which the tester holds still during shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["test_occ_sel"]
to = ["occ_dsp.u_occ_sel_sync.meta", "occ_fec.u_occ_sel_sync.meta", "occ_ring.u_occ_sel_sync.meta"]
reason = "static test pin, synchronized in each clock controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_dsp.ack", "u_cfg_dsp.req", "u_cfg_fec.ack", "u_cfg_fec.req", "u_status_dsp.ack", "u_status_dsp.req", "u_status_fec.ack", "u_status_fec.req", "u_deinterleaver.wr_gray", "u_deinterleaver.wr[2]", "u_fec_reader.rd_gray", "u_fec_reader.rd[2]"]
reason = "request and acknowledge toggles of the held configuration and status buses, and the Gray-coded frame buffer pointers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_dsp.u_sync.q", "u_rst_fec.u_sync.q", "u_rst_ring.u_sync.q"]
reason = "a domain's synchronized reset enters the other domains only through their partner reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_status_dsp.u_snapshot.q", "u_status_fec.u_snapshot.q", "u_cfg_dsp.u_bus.q", "u_cfg_fec.u_bus.q"]
reason = "held snapshot or configuration bus, loaded into the copy when the synchronized request toggle changes"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_dsp_n", "rst_fec_n", "rst_ring_n"]
to = ["occ_*.hold", "occ_*.second_pulse", "occ_*.scan_en_last"]
reason = "the clock controllers' pulse flops take the reset pin directly so that a reset in test mode cannot open the gate; in func test_mode is low, their inputs are 0 and they hold 0 through a reset and its release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n", "rst_fec_n", "rst_ring_n"]
reason = "each reset pin enters its own and its partner domains through asynchronous-assert synchronizers"
