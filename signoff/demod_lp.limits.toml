# Hermippe-DEMOD, level demod_lp: release 1.1's function at 133 MHz with power recovered (flat top, module hermippe_demod)
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 placed cells; this is the ceiling
cells = 64000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_dsp"
modes = ["func", "shift", "capture"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "clk_fec"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ports
[[timing.port]]
name = "smp_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dec_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: one sample per aperture per clk_dsp cycle, without stalls
[[goal]]
figure = "bench_sample_rate_pct"
min = 100

# outline: that of level demod (1.6:1, 52% starting utilization of its frozen netlist)
[[goal]]
figure = "die_area_um2"
max = 2285000

# power on the workload run, typical corner, func mode: 15% below release 1.1's 80.9 mW
[[goal]]
figure = "power_mw"
max = 68.7
