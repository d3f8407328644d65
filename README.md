# Hermippe-DEMOD

Hermippe-DEMOD is the four-aperture DPSK uplink demodulator of a LEO optical
terminal's modem ASIC, implemented as one flat hard block (level `demod`,
top module `hermippe_demod`) in IHP SG13G2. It phase-rotates, weights and
sums four apertures with weights from a shared estimator over ping-pong
SRAM windows, equalizes the combined signal with a T/2 constant-modulus
LMS equalizer, detects DPSK symbols, finds the 32-symbol frame marker and
hands each deinterleaved 2,048-symbol codeword to the LDPC decoder through
four two-port frame buffers. It runs on `clk_dsp` at 133 MHz with
asynchronous `clk_fec` (100 MHz) and `clk_ring` (25 MHz) domains, each
behind an on-chip clock controller, and is tested in three modes (`func`,
`shift`, `capture`). Level `demod_150` is the same block with `clk_dsp` at
150 MHz for a 75 MBd uplink, laid out again in the same outline.

![routed layout](runs/aperture_off.png)

Layout of release 1.1 (run `apoff-3`). The eight SRAMs are yellow, the
standard cell rows grey, Metal2 blue and Metal3 red (supply grid and upper
layers not drawn), and the 95 cells of the `aperture_off` ECO green, each
drawn as a 16 um square. Release 1.0's layout is `runs/final.png`.

![routed layout of level demod_150](runs/grade_150.png)

Layout of level `demod_150` (run `g150-3`), drawn the same way, with its 67
input registers green beside the sample pins.

## Releases

Every release is signed off at level `demod`. Release 1.0 is commit ac98a44
(run `full-6`, `runs/closure.rst`). Release 1.0.1 is commit 5ede6a2 (run
`full-7`, `runs/release_1_0_1.rst`) and adds tests and views to the same
layout. Release 1.1 is commit 4aeb17a, which adds `AP_OFF` (`CONTROL` bits
7:4) as the functional ECO `aperture_off` on that layout
(`runs/aperture_off.rst`). Run `full-8`, one `make signoff` on a clean
checkout of 4aeb17a, ended with `SIGNOFF PASS demod: 30 passed` and
`SIGNOFF PASS demod_aperture_off: 31 passed`, and the release runs on its
build gave 31 and 32 passed (`runs/release_1_1.rst`). The RTL is frozen at
commit 6aae0a5, and release 1.1 changes it only by
`eco/aperture_off/rtl.patch`.

Release 1.2 adds level `demod_150`, release 1.1's RTL at `clk_dsp`
6.667 ns, with its own constraints and settings (`grade_150/`,
`signoff/demod_150.toml`). Run `full-9`, one `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of c7f4935 (3 hours 35
minutes), rebuilt releases 1.0 and 1.1 byte for byte and gave `SIGNOFF PASS
demod: 30 passed`, `SIGNOFF PASS demod_aperture_off: 31 passed` and
`SIGNOFF OPEN demod_150: 26 passed`; the release runs gave 31 and 32 passed
and, for the grade, `SIGNOFF FAIL` on the open items
(`runs/release_1_2.rst`). **Level `demod_150` is not signed off.** Its
layout (`g150-3`, repeated by `full-9`, `runs/grade_150.rst`) passes every
physical check (timing in every mode and corner, electrical, clocks, DRC,
LVS, IR drop, equivalence), its own checks and its views. The locked
testbench, built at a time precision of 100 fs (the design file's bench
timescale) so that its clock runs exactly 6.667 ns, passes 11 of its 12
runs: `reset_transfer` reads `STATUS` a fixed number of `clk_ring` cycles
after `rst_dsp_n` and expects a value that holds only above about 6.95 ns.
`bench`, `gatesim`, `coverage` and `mutants` stay open in `signoff/pending`
for that run.

## Targets and results

The layouts of releases 1.0 and 1.1 and their figures were reproduced by
`full-8`, and the sign-off figures are kept in `runs/signoff.csv`. Level
`demod_150`'s limits differ only in `clk_dsp` (6.667 ns, 0.200 ns
uncertainty) and the planned size (44,000 placed cells, at most 92,000). A check is an item of
`signoff run` or a script under `scripts/`.

| target | limit | release 1.0, `full-7` | release 1.1, `apoff-3` | release 1.2 (`demod_150`), `g150-3` and `full-9` | check |
|---|---|---|---|---|---|
| sample rate on the workload | 100% | 100% (11 of 11 codewords) | 100% | 100% (workload run) | bench, goals |
| testbench runs (RTL, synthesized, final netlist) | 12 of 12 | 12 of 12 | 12 of 12, with the ECO's checks | 11 of 12 on RTL, 22 of 24 on the netlists, at 100 fs (pending) | bench, gatesim |
| coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | not measured (pending) | coverage |
| mutants (all, control), design's bench at a release | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 | not measured (pending) | mutants |
| mutants (all, control), with the extra bench | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | not measured (pending) | mutants |
| equivalence, RTL against final netlist | proved | passed | passed, against the patched RTL | passed, against the patched RTL | equiv, rtl |
| placed cells (synthesized), cell area, utilization | about 40,000 placed | 43,786 (37,936), 664,774 um2, 60.3% | 43,877 (37,901), 666,416 um2, 60.4% | 45,906 (37,901), 686,734 um2, 61.3% | size, placement |
| die area | at most 2,285,000 um2 | 2,279,953 um2 (1,902.72 x 1,198.26 um) | unchanged | level `demod`'s, fixed | goals |
| setup, every mode and corner | no negative slack | +0.351 ns (func, capture, slow), shift +2.705 ns | +0.171 ns (func, capture, slow), shift +2.701 ns | +0.013 ns (func, capture, slow), shift +2.304 ns | slack |
| hold, every mode and corner | no negative slack | +0.128 ns (shift, fast), func +0.130 ns | +0.131 ns (shift, fast), func +0.133 ns | +0.100 ns (func, capture, fast), shift +0.134 ns | slack |
| slew, capacitance, fanout, clock slew | Liberty and specification limits | 28 of 28, clocks 27 of 27, clock pins 136 ps (typ) | 28 of 28, clocks 27 of 27 | 28 of 28, clocks 27 of 27 | electrical, clocks |
| global-route overflow, router violations | none | 0, 0 | not reported, 0 | 0, 0 | flow logs, routing |
| antennas, DRC, LVS | none, clean, clean | 0, 0, 12 of 12 | 0, 0, 12 of 12 | 0, 0, 12 of 12 | antenna, drc, lvs |
| static IR drop | 3% per rail | 0.145% (1.74 mV) | 0.145% (1.74 mV) | 0.187% (2.25 mV) | ir |
| power on the workload | none set | 80.8 mW | 80.9 mW | 91.3 mW | power |
| insertion delay dsp, fec, ring, func and capture | at most 3.5 ns | 3.018, 3.278, 3.118 ns | 3.023, 3.280, 3.165 ns | 3.082, 3.115, 2.918 ns | `check_clocks.tcl` |
| insertion delay dsp, fec, ring, shift | at most 3.5 ns | 2.715, 2.954, 2.798 ns | 2.721, 2.956, 2.850 ns | 2.773, 2.770, 2.599 ns | `check_clocks.tcl` |
| skew dsp, fec, ring, every mode | at most 0.6 ns | 0.352, 0.322, 0.215 ns | 0.351, 0.322, 0.230 ns | 0.415, 0.221, 0.114 ns | `check_clocks.tcl` |
| starting utilization, outline, region density | 52%, 1.6:1, at most 70% | passed, 52.1%, highest region 54.3% (west band) | passed | passed, 52.1% on the fixed core, pins at level `demod`'s places | `check_floorplan.tcl` |
| scan shift through all ten chains | chains as the test view lists them | 122 checks (chains of 346 or 347 (eight), 397, 188 flops) | 122 checks (chains of 350, 347 (seven), 397, 196 flops) | 122 checks | `run_scan_sim.sh` |
| controller simulation | two pulses per capture, no glitch, one domain per capture | 538,283 and 538,278 checks | 538,283 and 538,278 checks | 554,650 and 554,645 checks at 6.667 ns | `run_controller_sim.sh` |
| test view driving the final netlist | two pulses at the functional period in the captured domain only, unload equal to a separate prediction | 66, 59, 59 checks (dsp, fec, ring), 10,080 bits unloaded, none wrong | 66, 59, 59 checks, 10,116 bits unloaded, none wrong | 66, 59, 59 checks, pulses 6.667 ns apart | `run_stil_sim.sh` |
| four-state runs (synthesized, final, final with resets low from time zero) | no unknown control output after reset, codewords delivered | 51,389, 34,624, 34,629 checks | 51,389, 34,624, 34,629 checks (52,422, 35,369, 35,374 with `+ap_off`, 1eed891) | 47,034, 30,421, 30,426 checks with `+ap_off` | `run_fourstate_sim.sh` |
| hand-off SDC read back | no unconstrained endpoint or unmatched object | 18 of 18 | 18 of 18 | 18 of 18 | `read_handoff_sdc.tcl` |
| Liberty views against flat timing | within 25 ps at the views' clock-pin transition (80, 50, 30 ps at slow, typ, fast) | 9 of 9, largest 13.7 ps | 9 of 9, largest 12.8 ps | 9 of 9, largest 14.0 ps | `compare_views.tcl` |
| ECO cells added, removed, nets rerouted | at most 250, 100, 1,000 | not applicable | 95, 11, 221, no start cell moved or resized | not applicable | frozen, goals |

## Open items

`signoff/pending` lists the items of level `demod_150` that rest on the
locked testbench (`runs/grade_150.rst`). These weaknesses are known:

- The locked testbench's `reset_transfer` run expects `STATUS` 0000 40
  `clk_ring` cycles after `rst_dsp_n`; the detector chooses its symbol phase
  at the end of the first 256-cycle window, which at 6.667 ns comes first.
  The run fails 16, 15 and 4 of its 16 reads at 6.667, 6.8 and 6.9 ns and
  passes from 6.95 ns up. Coverage and mutants of the grade are not
  measured, since the command needs every run to pass first.
- The grade's worst setup path, the correlator's `op_c` to `term_q`, has
  +0.013 ns at slow. Keeping the four apertures' operand registers apart
  (`g150-2`) made it worse.
- The grade's constraints repeat level `demod`'s file with the period as a
  variable, since the frozen file carries 7.518 as literals.

- The held bus's compare and the `CONTROL` read are widened by hand instead
  of being copied from the synthesized cones of 113 and 61 gates (`apoff-1`), and
  are proved against the resynthesized netlist by `equiv`.
- The ECO's worst setup path, `smp_valid` through the new aperture select,
  has 0.171 ns at slow, against 0.351 ns before.
- The `AP_OFF` latency was simulated at the bench's clock periods only
  (`ap_off_latency`), and its late-synchronizer cases are reasoned.
- The ECO's vectors are a generated patch of 3.9 MB
  (`eco/aperture_off/vectors.patch`), checked against the patched generator
  by a model test.
- The scan simulations do not write `AP_OFF`, and the four-state runs with
  `+ap_off` check only known outputs and read-backs. The effect on the
  codewords is checked in RTL and by equivalence.
- The ECO script is one stage of about 25 minutes that saves only its final
  database, so a change to it reruns every step. Stages restarting from saved
  databases would route the changed nets differently from the signed-off
  layout (`runs/aperture_off.rst`).
- `eco/aperture_off/eco.tcl` repeats the net comparison and corner set-up of
  the unchanged `flow/eco.tcl`.
- Mutant 13 (`fbuf1` port A clock inverted) is caught only by the extra
  bench, which a release does not count. The framer's `misses` survivor is
  argued equivalent (`doc/verification.rst`).
- The configuration resend after a ring reset cannot be seen at the ports.
  Its monitor is bound to `cfg_sync`, which the flat netlists of the mutant
  check lack, and checks in RTL runs only.
- The frame buffer monitor compares pin edges with the testbench clocks,
  which holds in zero-delay simulation only.
- The views carry only the upper end of the stated clock-pin transition
  (`max_transition`). At the lower end the tree is up to 12 ps earlier at
  slow, and `sg13g2_buf_8` right at `clk_dsp` falls below the window
  (`doc/integration.rst`).
- Only the project's STIL reader has read the test view. Its simulation
  starts the SRAM output registers from the fill, ran one seed and strobes no
  data output during capture.
- In Verilator the RTL never leaves a reset held from time zero, while both
  netlists do in the four-state runs (`runs/reset_at_zero.rst`).
- The timing ECO's 76 hold buffers repair endpoints that detailed routing
  moved below the 0.14 ns margin, not its own edits.
- The equalizer's step study has no common laser phase noise case, and why
  floating point is worse than fixed point on the strong echo is not
  analysed (`doc/fixed_point.rst`).

## Tools

Sign-off is the machine's `signoff` command (version 1.6d), and only its
SIGNOFF PASS counts. The flow uses OpenROAD-flow-scripts with OpenROAD,
OpenSTA and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13,
KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 PDK under
`$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | CI checks: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to global placement with its checks, `signoff run --early`, the floorplan check, the own simulations, `make monitor-sims` and `make ap-off-timing-sims`, and for level `demod_150` its lock and design file, the flow to placement with the same checks and `signoff run --early`, and its pin places against level `demod`'s |
| `make synth` to `make final` | flow stages (`floorplan`, `place`, `cts`, `grt`, `route` between), rerun when their inputs change |
| `make eco` | timing ECO on the routed database (`flow/eco.tcl`), flow variant `eco` |
| `make aperture-off` | release 1.1: the patched copy under `build/aperture_off/src` (`make aperture-off-source`) synthesized and `eco/aperture_off/eco.tcl` run on the timing ECO's layout, flow variant `aperture_off` |
| `make signoff` | from a clean build, the three releases to GDS, `signoff run` of the three configurations, the own checks and `make views` of each, failing when any fails (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and a `--release` run follows separately) |
| `make views` | hand-off views of release 1.1 in `build/views` (`RELEASE=1.0` in `build/views_1_0`): GDS, LEF, netlist, SPEF and Liberty per corner, SDC read back, STIL test view |
| `make monitor-sims`, `make aperture-off-monitor-sims` | `config_resend` run of the extra bench on the RTL or the patched RTL, behind the fault `no_resend_after_ring_reset` |
| `make grade-150-<target>` | any target above for level `demod_150`, in `build/grade_150` (for example `grade-150-eco`, `grade-150-final-sims`, `grade-150-views` into `build/views_1_2`) |
| `make ap-off-timing-sims` | the `AP_OFF` timing across clocks at 7.518 and 6.667 ns |
| `make final-sims` | scan, test view, four-state and controller simulations on the layout of `RELEASE` (1.1 by default) |
| `python3 model/make_vectors.py` | regenerates the vectors in `tests/cases/` |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, channel and vector generator |
| `tests/` | vectors (`cases/`), planted faults, own simulations |
| `flow/` | ORFS configuration, constraints per mode, hook scripts, timing ECO |
| `eco/aperture_off/` | release 1.1's patches, design file and ECO script |
| `grade_150/` | level `demod_150`: settings, constraints, design file, pin places and placement hooks |
| `scripts/` | own checks, hand-off views and the test view |
| `signoff/` | sign-off configuration, limits and pending items |
| `doc/` | specification, interface, floorplan, integration, review, verification, own checks, fixed point |
| `runs/` | run table, run records and layout pictures |
