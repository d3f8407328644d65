# Hermippe-DEMOD

![routed layout of level demod_150](runs/grade_150.png)

Release 1.2.1's newest layout, level `demod_150` (run `g150-3`, rebuilt
byte for byte by `full-10`): SRAMs yellow, standard cell rows grey, Metal2
blue, Metal3 red, the 67 input registers green beside the sample pins.
Other pictures are in `runs/`.

Hermippe-DEMOD is the four-aperture DPSK uplink demodulator of a LEO optical
terminal's modem ASIC, one flat hard block (top module `hermippe_demod`) in
IHP SG13G2. It weights and sums four apertures with estimator weights,
equalizes with a T/2 constant-modulus LMS equalizer, detects DPSK symbols,
finds the frame marker and hands deinterleaved 2,048-symbol codewords to the
LDPC decoder. It runs on `clk_dsp` with asynchronous `clk_fec` (100 MHz) and
`clk_ring` (25 MHz) domains and is tested in three modes (`func`, `shift`,
`capture`). Level `demod` runs `clk_dsp` at 133 MHz (7.518 ns); level
`demod_150` is release 1.1's function at 150 MHz (6.667 ns) in the same
outline.

## Releases

| release | commit | content | run, record |
|---|---|---|---|
| 1.0 | ac98a44 | level `demod` | `full-6`, `runs/closure.rst` |
| 1.0.1 | 5ede6a2 | tests and views, same layout | `full-7`, `runs/release_1_0_1.rst` |
| 1.1 | 4aeb17a | `AP_OFF` (`CONTROL` bits 7:4), functional ECO `aperture_off` | `full-8`, `runs/release_1_1.rst` |
| 1.2 | c7f4935 | level `demod_150`, not signed off (testbench) | `full-9`, `runs/release_1_2.rst` |
| 1.2.1 | 03b8ed4 | testbench's `STATUS` check after `rst_dsp_n` corrected | `full-10`, `runs/release_1_2_1.rst` |

Release 1.2.1 (03b8ed4) changes only the testbench's `STATUS` read after
`rst_dsp_n` in the `reset_transfer` run, now timed in `clk_dsp` cycles from
the release (`doc/verification.rst`, Reset mechanisms), and adds two planted
faults; no RTL, flow or layout file changed. Run `full-10`, one `make
signoff SIGNOFF_FLAGS=--record` on a clean clone of 03b8ed4 (3 hours 6
minutes, exit 0), rebuilt all three layouts byte for byte and gave
`SIGNOFF PASS demod: 30 passed`, `SIGNOFF PASS demod_aperture_off: 31
passed` and `SIGNOFF PASS demod_150: 30 passed`, with every own check and
view passing. The `--release` runs on its build gave `SIGNOFF PASS` with 31,
32 and 31 passed (`runs/release_1_2_1.rst`). Level `demod_150` is signed
off from this release on.

## Targets and results

Figures of `full-10` for release 1.1's layout (level `demod` with the ECO,
configuration `demod_aperture_off`) and for level `demod_150`. The layouts'
figures equal full-9's (`runs/release_1_2.rst`); `demod_150`'s coverage and
mutants are measured for the first time. Release 1.0's figures are in
`runs/release_1_1.rst` and `runs/release_1_2.rst`. A check is an item of
`signoff run` or a script under `scripts/`.

| target | limit | release 1.1, 7.518 ns | `demod_150`, 6.667 ns | check |
|---|---|---|---|---|
| sample rate, workload | 100% | 100% | 100% | bench, goals |
| bench runs on RTL, both netlists | 12, 24 of 24 | 12, 24 | 12, 24 | bench, gatesim |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | coverage |
| mutants (all, control), design's bench | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | mutants |
| equivalence, RTL to final netlist | proved | passed | passed | equiv, rtl |
| placed cells, cell area, utilization | about 40,000 / 44,000 | 43,877, 666,416 um2, 60.4% | 45,906, 686,734 um2, 61.3% | size, placement |
| setup, every mode and corner | no negative slack | +0.171 ns, shift +2.701 ns | +0.013 ns, shift +2.304 ns | slack |
| hold, every mode and corner | no negative slack | +0.131 ns | +0.100 ns | slack |
| electrical, clocks | Liberty and specification | 28 of 28, 27 of 27 | 28 of 28, 27 of 27 | electrical, clocks |
| antennas, DRC, LVS | none, clean, clean | 0, 0, 12 of 12 | 0, 0, 12 of 12 | antenna, drc, lvs |
| static IR drop | 3% per rail | 0.145% | 0.187% | ir |
| power, workload | none set | 80.9 mW | 91.3 mW | power |
| insertion delay dsp, fec, ring | at most 3.5 ns | 3.023, 3.280, 3.165 ns | 3.082, 3.115, 2.918 ns | `check_clocks.tcl` |
| skew dsp, fec, ring | at most 0.6 ns | 0.351, 0.322, 0.230 ns | 0.415, 0.221, 0.114 ns | `check_clocks.tcl` |
| floorplan: utilization, outline, density | 52%, 1.6:1, 70% | passed | passed, pins at `demod`'s places | `check_floorplan.tcl` |
| scan shift, STIL capture | chains as listed, two pulses per capture | 122; 66, 59, 59 | 122; 66, 59, 59 | `run_scan_sim.sh`, `run_stil_sim.sh` |
| four-state runs (`+ap_off`), controller | no unknown control output; no glitch | 52,422, 35,369, 35,374; 538,283, 538,278 | 47,034, 30,421, 30,426; 554,650, 554,645 | `run_fourstate_sim.sh`, `run_controller_sim.sh` |
| hand-off SDC read back, Liberty views | 18 of 18, within 25 ps | 18, 9 of 9, 12.8 ps | 18, 9 of 9, 14.0 ps | `read_handoff_sdc.tcl`, `compare_views.tcl` |
| ECO cells added, removed, nets rerouted | 250, 100, 1,000 | 95, 11, 221 | not applicable | frozen, goals |

## Open items

`signoff/pending` is empty. These weaknesses bear on sign-off or hand-off;
the others are listed in `doc/verification.rst` (Known weaknesses):

- `demod_150`'s worst setup path, the correlator's `op_c` to `term_q`, has
  +0.013 ns at slow.
- Mutant 13 (`fbuf1` port A clock inverted) is caught only by the extra
  bench, which a release does not count, and the framer's `misses` survivor
  is argued equivalent.
- The views carry only the upper end of the stated clock-pin transition;
  at the lower end the tree is up to 12 ps earlier at slow
  (`doc/integration.rst`).
- Only the project's STIL reader has read the test view, and its simulation
  ran one seed and strobes no data output during capture.
- The testbench needs a time precision that represents half the `clk_dsp`
  period exactly. It makes the clock from half-period delays, so under
  `1ns/1ps` a 6.667 ns clock runs at 6.668 ns while its edge arithmetic
  counts 6.667 ns, and runs drift by whole edges after about 10,000 cycles
  (release 1.2's failures at odd picoseconds, `runs/grade_150.rst`). Level
  `demod_150`'s design file sets `1ns/100fs`.

## Tools

Sign-off is the machine's `signoff` command (version 1.6d); only its SIGNOFF
PASS counts. The flow uses OpenROAD-flow-scripts (OpenROAD, OpenSTA, Yosys
with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout, Python 3 with
NumPy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | CI: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to placement with its checks and `signoff run --early`, the own, monitor and `AP_OFF` timing simulations, and for `demod_150` its lock, design, bench, placement, early sign-off and pin places |
| `make synth` ... `make final`, `make eco` | flow stages and the timing ECO, rerun when their inputs change |
| `make grade-150-<target>` | any target for level `demod_150`, in `build/grade_150` |
| `make signoff` | from a clean build, both levels to GDS and their timing ECOs, `signoff run` of each, own checks and views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views`, `make final-sims` | hand-off views; scan, test view, four-state and controller simulations of the timing ECO's layout |
| `make check-floorplan`, `check-layout-floorplan`, `check-clocks`, `check-dont-use` | floorplan and scan targets, clock trees on the sign-off run's slow extraction, the level's don't-use cells in the final netlist |
| `python3 model/make_vectors.py` | regenerates `tests/cases/` |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.

## Repository

`rtl/` SystemVerilog; `tb/` testbench; `model/` bit-exact model and vector
generator; `tests/` vectors, planted faults, own simulations; `flow/` ORFS
configuration, constraints and hooks; `eco/aperture_off/` release 1.1;
`grade_150/` level `demod_150`; `scripts/` own checks and views; `signoff/`
configurations, limits and pending items; `doc/` specification, interface,
floorplan, integration, review, verification, own checks, fixed point;
`runs/` run table, records and pictures.
