include = "signoff/demod.limits.toml"
design = "design.json"
patience = 4

# the layout after the timing ECO; -D variant=base judges the flow's own final database
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/hermippe_demod/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hermippe_demod/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hermippe_demod/$variant/6_final.gds"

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
reason = "scan flops are swapped in after synthesis and the ten chains are stitched at placement"

[[fault]]
patch = "tests/faults/drop_codeword.patch"
fails = "bench"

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
