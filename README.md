# Hermippe-DEMOD

![routed layout of level demod_150](runs/release_1_3_4_150.png)

Level `demod_150`'s layout of run `full-16b` (release 1.3.4): SRAMs yellow,
standard cell rows grey, Metal2 blue, Metal3 red. Level `demod`'s picture
and older ones are in `runs/`.

Hermippe-DEMOD is the four-aperture DPSK uplink demodulator of a LEO optical
terminal's modem ASIC, one flat hard block (top module `hermippe_demod`) in
IHP SG13G2. It weights and sums four apertures with estimator weights,
equalizes with a T/2 constant-modulus LMS equalizer, detects DPSK symbols,
finds the frame marker and hands deinterleaved 2,048-symbol codewords to the
LDPC decoder. It runs on `clk_dsp` with asynchronous `clk_fec` (100 MHz) and
`clk_ring` (25 MHz) domains and is tested in three modes (`func`, `shift`,
`capture`). Level `demod` runs `clk_dsp` at 133 MHz (7.518 ns); level
`demod_150` runs the same RTL at 150 MHz (6.667 ns) in the same outline.

## Releases

| release | commit | content | run, record |
|---|---|---|---|
| 1.0 | ac98a44 | level `demod` | `full-6`, `runs/closure.rst` |
| 1.0.1 | 5ede6a2 | tests and views, same layout | `full-7`, `runs/release_1_0_1.rst` |
| 1.1 | 4aeb17a | `AP_OFF` (`CONTROL` bits 7:4), functional ECO `aperture_off` | `full-8`, `runs/release_1_1.rst` |
| 1.2 | c7f4935 | level `demod_150`, not signed off (testbench) | `full-9`, `runs/release_1_2.rst` |
| 1.2.1 | 03b8ed4 | testbench's `STATUS` check after `rst_dsp_n` corrected | `full-10`, `runs/release_1_2_1.rst` |
| 1.3 | 0995c6d | six RTL repairs, the grade ECO's don't-use list, both levels laid out afresh from one RTL; not signed off | `full-11e`, `runs/release_1_3.rst` |
| 1.3.1 | 1a1e2ef | release 1.3 with the routed layouts repaired by the timing ECO; both levels signed off | `full-12`, `runs/release_1_3_1.rst` |
| 1.3.2 | d069940 | equalizer rounding, assertions after test mode, a third ECO round; both levels signed off | `full-13b`, `runs/release_1_3_2.rst` |
| 1.3.3 | 0de9d70 | `EQ_TAPS` 2 only, the gradient's sign rule; both levels laid out afresh and signed off | `full-14`, `runs/release_1_3_3.rst` |
| 1.3.4 | e6f1107 | the equalizer side tap's leak; both levels laid out afresh and signed off | `full-16b`, `runs/release_1_3_4.rst` |

Release 1.3 repairs the estimator's weight collapse, the equalizer's dead
zone after a surge, the ring node's framing after `rst_ring_n`, the codeword
count at a `rst_dsp_n` on the last word, the RTL assertions in scan, and the
drift of four or five equalizer taps. The
grade's timing ECO takes the level's don't-use list. `AP_OFF` is part of
`rtl/`, and both levels are laid out afresh from it in release 1.0's frozen
outline; the LMS loop is now 12 cycles. Its run `full-11e` left a setup
miss, SRAM input slews and an open clock net in the routed layouts.

Release 1.3.1 repairs those in the timing ECO, which now reads each corner
at sign-off's capacitance spread, judges its own buffers on a second
extraction and routes without the tree's non-default rules
(`runs/layout_repair.rst`). The `config` run's scan part holds on scan
netlists, and the vector case surge_slow catches mutant 29.

Release 1.3.2 rounds the equalizer's gradient and update operand half up
again, so that noise on a clean channel no longer walks the side taps; a
step keeps its sign only while the output modulus is off the radius by a
quarter of `EQ_RADIUS` or more, which the recovery after a surge needs. The RTL
assertions wait for 16 edges in `func` after reset or test mode. The timing
ECO buffers register clock pins over 150 ps at the typical corner and, in a
third round, SRAM inputs still over their slew limit. Run `full-13`, a
`make signoff` on a clean clone of f590ce9, found one of each at level
`demod` and was stopped during sign-off. Run `full-13b` reran the ECO of
that clone at d069940 (every flow stage up to date) and then the sign-off
command, own checks and views of each level, with SIGNOFF PASS at both
levels.

Release 1.3.3 accepts two equalizer taps only, because with three the
first and last taps walked on some clean channels until the codewords
carried bit errors. The gradient keeps its sign while the output modulus is
below the radius by a quarter of `EQ_RADIUS` or more. Rounded half up, as in
release 1.3.2, it is 0 on a weak link after a clipped surge, every tap
freezes and the framer loses sync for good. Run `full-14` laid both levels
out afresh from a clean clone of 5b1ddb8, brought the clone to 0de9d70 (no
flow input changed), and ran the sign-off command, own checks and views of
each level, with SIGNOFF PASS at both levels.

Release 1.3.4 lets the equalizer's side tap leak by `rnd(acc, 11)` in each
update product. Without the leak the rounded updates walked the side tap on
long clean channels until codewords carried bit errors, with the gradient's
sign rule and also with the gradient rounded half up throughout. The leak
is registered from the accumulator and added to the update products, so the
step's path keeps its depth. Run `full-16b`, a `make signoff` from a clean
clone of e6f1107, laid both levels out afresh and ran the sign-off command,
own checks and views of each level, with SIGNOFF PASS at both levels.

The scripts and patches of the `aperture_off` ECO (`eco/aperture_off/`,
with its sign-off configuration `eco/aperture_off/signoff.toml`) stay in the
tree but are outside the build and CI. They run at commit 03b8ed4.

## Targets and results

Figures of `full-16b`, a `make signoff` from a clean clone of e6f1107, for
both levels (`runs/release_1_3_4.rst`). A check is an item of `signoff run`
or a script under `scripts/`.

| target | limit | `demod`, 7.518 ns | `demod_150`, 6.667 ns | check |
|---|---|---|---|---|
| sample rate, workload | 100% | 100% | 100% | bench, goals |
| bench runs on RTL, both netlists | 12, 24 of 24 | 12, 24 of 24 | 12, 24 of 24 | bench, gatesim |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | coverage |
| mutants (all, control), design's bench | 26 of 30, 14 of 20 | 96.7%, 95.0% | 96.7%, 95.0% | mutants |
| equivalence, RTL to final netlist | proved | passed | passed | equiv, rtl |
| placed cells (requirement) | about 32,000 | 45,707, missed | 46,668, missed | `check_floorplan.tcl` |
| placed cells (project's cell plan) | 40,000 / 44,000, within 10% | 45,707, missed | 46,668 | `check_floorplan.tcl` |
| starting utilization | 52% | 53.2%, missed | 53.2%, missed | `check_floorplan.tcl` |
| setup, every mode and corner | no negative slack | +0.138 ns; shift +2.776 ns | +0.153 ns; shift +2.069 ns | slack |
| hold, every mode and corner | no negative slack | +0.140 ns | +0.123 ns | slack |
| electrical, clocks | Liberty and specification | 28 of 28, 27 of 27 | 28 of 28, 27 of 27 | electrical, clocks |
| antennas, LVS, routing | none, clean, no open | 0, 12 of 12, passed | 0, 12 of 12, passed | antenna, lvs, routing |
| DRC | clean | passed | passed | drc |
| static IR drop | 3% per rail | 0.179% | 0.169% | ir |
| insertion delay dsp, fec, ring (slow, OCV) | at most 3.5 ns | 3.170, 3.278, 3.104 ns | 3.139, 3.088, 3.144 ns | `check_clocks.tcl` |
| skew dsp, fec, ring (slow, OCV) | at most 0.6 ns | 0.422, 0.183, 0.368 ns | 0.437, 0.236, 0.315 ns | `check_clocks.tcl` |
| STIL capture | two pulses per capture, bits as predicted | passed | passed | `run_stil_sim.sh` |

## Open items

`signoff/pending` lists the project's own misses, which the sign-off
command does not judge:

- The requirement of about 32,000 placed cells is missed at both levels,
  and the repaired netlist starts at 53.2% in the outline that release
  1.0's netlist sized at 52%. The `die_area_um2` limit keeps that outline.
  Level `demod`'s final layout also exceeds the project's cell plan
  (45,707 cells against 40,000 and a 10% margin), so the own floorplan check
  fails there and `make signoff` ends with an error after every part has
  run (`full-16b`).
- The timing ECO's `repair_design` can split fanouts with `dlygate4sd3_1`
  at level `demod`, which that level allows (three cells in release 1.3.2,
  not counted since). The ECO should keep delay cells out of that
  repair.
- The side tap's leak was run in the model on the channels of cases clean,
  clean_a and clean_b (16 noise draws, 1,300 to 3,000 frames, side tap at
  most 3,235), the weak link with seeds 81 to 100 and the fixed-point
  study's channels, and on the RTL only on the vector cases (60 frames at
  most). No wider sweep of clean channels was made. At 5 dB and the reset
  step the leak costs 1.3 to 2.4 times the bit errors on the fixed-point
  study's channels without the strong echo and saves 2.9 times with it; at
  7 dB and above a cell changes by at most nine errors
  (`doc/fixed_point.rst`).
- Survivor 107 (the framer's miss count after a marker) remains.
- The fixed-point study now favours an `EQ_MU` of 2 on the strong echo; the
  reset value stays 3 (`doc/fixed_point.rst`).
- The views carry only the upper end of the stated clock-pin transition,
  only the project's STIL reader has read the test view, and the testbench
  needs a time precision that represents half the `clk_dsp` period exactly
  (`doc/verification.rst`, Known weaknesses).

## Tools

Sign-off is the machine's `signoff` command (version 1.6d); only its SIGNOFF
PASS counts. The flow uses OpenROAD-flow-scripts (OpenROAD, OpenSTA, Yosys
with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout, Python 3 with
NumPy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | CI: model tests, the `EQ_TAPS` check and the RTL runs of the channel cases, `signoff run --only lock,design,bench,coverage,mutants`, the flow to placement with its checks and `signoff run --early`, the own, monitor and `AP_OFF` timing simulations, and for `demod_150` its lock, design, bench, placement, early sign-off and pin places |
| `make synth` ... `make final`, `make eco` | flow stages and the timing ECO, rerun when their inputs change |
| `make grade-150-<target>` | any target for level `demod_150`, in `build/grade_150` |
| `make signoff` | from a clean checkout or build, both levels to GDS and their timing ECOs, `signoff run` of each, own checks and views, ending with each level's verdict and the parts that failed (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views`, `make final-sims` | hand-off views; scan, test view, four-state and controller simulations of the timing ECO's layout |
| `make check-floorplan`, `check-layout-floorplan`, `check-clocks`, `check-dont-use` | floorplan and scan targets, clock trees on the sign-off run's slow extraction with OCV, the level's don't-use cells in the final netlist |
| `python3 model/make_vectors.py` | regenerates `tests/cases/` |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.

## Repository

`rtl/` SystemVerilog; `tb/` testbench; `model/` bit-exact model and vector
generator; `tests/` vectors, planted faults, own simulations; `flow/` ORFS
configuration, constraints and hooks; `grade_150/` level `demod_150`;
`eco/aperture_off/` release 1.1's ECO (not built); `scripts/` own checks
and views; `signoff/` configurations, limits and pending items; `doc/`
specification, interface, floorplan, integration, review, verification, own
checks, fixed point; `runs/` run table, records and pictures.
