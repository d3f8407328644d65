include = "signoff/demod_150.limits.toml"
design = "grade_150/design.json"
patience = 4

# the layout after the grade's timing ECO; -D variant=base judges the flow's own final database
[vars]
variant = "eco"

[files]
synth = "build/grade_150/flow/results/ihp-sg13g2/hermippe_demod/base/1_2_yosys.v"
odb = "build/grade_150/flow/results/ihp-sg13g2/hermippe_demod/$variant/6_final.odb"
gds = "build/grade_150/flow/results/ihp-sg13g2/hermippe_demod/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["grade_150/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade_150/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["grade_150/constraints/capture.sdc"]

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
reason = "scan flops are swapped in after synthesis and the ten chains are stitched at placement"

[[fault]]
name = "drop_codeword"
patch = "tests/faults/drop_codeword.patch"
fails = "bench"

# the symbol phase must be 0 through the first window after rst_dsp_n (see the verification document,
# Reset mechanisms)
[[fault]]
name = "phase_kept_in_reset"
patch = "tests/faults/phase_kept_in_reset.patch"
fails = "bench:run/test=reset_transfer"

# only a STATUS read inside the first window after rst_dsp_n can show this one
[[fault]]
name = "status_phase_kept_in_reset"
patch = "tests/faults/status_phase_kept_in_reset.patch"
fails = "bench:run/test=reset_transfer"

# the ports cannot show this fault (see the verification document, Reset mechanisms)
[[fault]]
name = "no_resend_after_ring_reset"
patch = "tests/faults/no_resend_after_ring_reset.patch"
command = "make grade-150-monitor-sims"
says = "no configuration transfer within 2 clk_ring cycles after the ring reset ended"

# finding E1: the weights decay while every aperture is removed and never come back
[[fault]]
name = "no_x_ok_term"
patch = "tests/faults/no_x_ok_term.patch"
fails = "bench"

# runs with monitors bound inside the design, for the coverage and mutants checks; at 100 fs, as the
# design file's bench (grade_150/write_design.py), so that clk_dsp runs exactly 6.667 ns
[[extra_bench]]
top = "hermippe_demod_tb"
files = ["tb/hermippe_demod_tb.sv", "tb/demod_monitors.sv"]
timescale = "1ns/100fs"
plusargs = [
  "+test=config_resend +monitors +period_ns=6.667",
  "+test=ap_off_latency +monitors +period_ns=6.667",
  "+test=power_up +short_power_up +monitors +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +period_ns=6.667",
  "+test=power_up +short_power_up +monitors +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +period_ns=6.667",
  "+test=power_up +short_power_up +monitors +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=6.667",
  "+test=power_up +short_power_up +monitors +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +period_ns=6.667",
  "+test=reset_random +rounds=2 +short_power_up +monitors +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +period_ns=6.667",
  "+test=reset_random +rounds=2 +short_power_up +monitors +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +period_ns=6.667",
  "+test=reset_random +rounds=2 +short_power_up +monitors +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=6.667",
  "+test=reset_random +rounds=2 +short_power_up +monitors +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +period_ns=6.667",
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
