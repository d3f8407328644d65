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
behind its own on-chip clock controller, and is tested in three modes
(`func`, `shift`, `capture`).

![routed layout](runs/final.png)

The final layout of run `full-6`: the eight SRAMs in yellow, the standard
cell rows in grey, Metal2 routing in blue and Metal3 in red (the supply grid
and the upper layers are left out).

**The block is signed off at its level.** Run `full-6`, one uninterrupted
`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit ac98a44, ended with `SIGNOFF PASS demod: 30 passed; not applicable:
frozen, rebuilt, levels, record` (record is not applicable in the run that
writes `runs/signoff.csv`), and every own check and `make views` passed in
the same run (exit 0, 114 minutes). `signoff/pending` is empty.

**Release 1.0** is commit ac98a44: its `make signoff` gives every figure
below, and `make views` in that run built the hand-off views. The release
run, `signoff run signoff/demod.toml --release`, ran on that run's build
from a checkout of 60c6d20, which adds only the record of `full-6`
(`runs/signoff.csv`) and run records to ac98a44, and ended with
`SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels`.
Its DRC note says that the kit's extra rules were not run, since the block
has over 10,000 cells. The release bars take a run of their own, since the
command compares a release with the record (`runs/closure.rst`).

RTL freeze: the RTL is frozen at commit 6aae0a5, and no RTL file has
changed since.

## Targets and results

Every figure comes from run `full-6` (commit ac98a44). The sign-off figures are in
`runs/signoff.csv`, and the run is recorded in `runs/closure.rst`.

| target | limit | result in `full-6` | check |
|---|---|---|---|
| sample rate, workload | 100% | 100% (11 of 11 codewords) | `signoff` bench, goals |
| testbench runs | 12 runs pass | 12 of 12 on RTL, on the synthesized and on the final netlist | `signoff` bench, gatesim |
| coverage (lines, branches) | 90% | 100% of lines, 100% of branches | `signoff` coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff` mutants |
| equivalence, RTL against final netlist | proved | passed (equiv, rtl) | `signoff` equiv, rtl |
| cells | about 40,000 placed (plan corrected from 32,000) | 43,786 placed (37,936 synthesized), 664,774 um2 of cells, 60.3% utilization | `signoff` size, placement |
| outline | die at most 2,285,000 um2 | 2,279,953 um2 (1,902.72 x 1,198.26 um) | `signoff` goals |
| setup, every mode, slow/typical/fast | no negative slack | +0.351 ns worst (func and capture, slow); shift +2.705 ns | `signoff` slack |
| hold, every mode and corner | no negative slack | +0.128 ns worst (shift, fast); func and capture +0.130 ns | `signoff` slack |
| slew, capacitance, fanout, clock slew | Liberty and specification limits | passed (electrical 28 of 28, clocks 27 of 27, clock-pin slew 136 ps at typical) | `signoff` electrical, clocks |
| global-route overflow, router violations | none | 0, 0 | flow logs, `signoff` routing |
| antennas | none | 0 | `signoff` antenna |
| DRC | clean | 0 violations | `signoff` drc |
| LVS | clean | passed, 12 of 12 | `signoff` lvs |
| static IR drop | 3% per rail | 0.145% (1.74 mV) | `signoff` ir |
| power on the workload | none set | 80.8 mW | `signoff` power |
| insertion delay | at most 3.5 ns | 3.018 (dsp), 3.278 (fec), 3.118 (ring) ns in func and capture; 2.715, 2.954, 2.798 ns in shift | `scripts/check_clocks.tcl` |
| skew per domain | at most 0.6 ns | 0.352 (dsp), 0.322 (fec), 0.215 (ring) ns in every mode | `scripts/check_clocks.tcl` |
| starting utilization, outline, density, chains | 52%, 1.6:1, at most 70% | all passed; 52.1%, highest region 54.3% (west band) | `scripts/check_floorplan.tcl` |
| controller simulation | two pulses per capture, no glitch, one domain per capture | 538,283 and 538,278 checks passed | `scripts/run_controller_sim.sh` |
| scan shift through every chain | all ten chains, as the test view lists them | 122 checks passed (8 chains of 346 to 347, 397, 188 flops) | `scripts/run_scan_sim.sh` |
| four-state simulation | no unknown control output after reset | 51,387 checks (synthesized), 34,622 (final netlist) passed | `scripts/run_fourstate_sim.sh` |
| hand-off SDC | read back with no unconstrained endpoint or unmatched object | 18 of 18 read-backs passed (9 files, bare netlist and layout) | `scripts/read_handoff_sdc.tcl` |
| Liberty views against flat timing | within 25 ps | 9 of 9 comparisons passed, largest difference 13.7 ps | `scripts/compare_views.tcl`, `runs/views.rst` |

The ECO stage of `full-6` buffered 30 nets, upsized no balance buffer, added
76 hold buffers and rerouted 215 nets, where the ECO of `full-3` had
buffered 302, upsized 200, added 159 and rerouted 1,341 (`runs/closure.rst`).

The block is flat, so no flat timing across levels is needed.

## Open items

Nothing is open in `signoff/pending`. These weaknesses are known and
listed where they belong:

- Two survivors of the mutant draw have no test that fails on them. `fbuf1`'s
  port A clock inverted writes the same word half a cycle early and is not
  visible at the ports; `u_ring_rst_in_fec`'s synchronizer without reset
  delays the partner reset by one `clk_fec` cycle. The framer's `misses`
  survivor is argued equivalent (doc/verification.rst). The sign-off checks
  that are expected to catch the first two (timing and crossings on a
  faulty netlist) were not run on one.
- A missing configuration resend after the ring node's own reset is not
  seen by any bench run, since the copies already hold the defaults.
- The Liberty views are characterised for ideal clock edges at the pins; a
  slower edge adds up to 37 ps (63 ps on `scan_clk`) at the slow corner
  (`doc/integration.rst`).
- No STIL reader or ATPG tool other than the project's own parser has read
  the test view; its capture procedures were not simulated.
- The ECO's 76 hold buffers repair endpoints that detailed routing moved
  below the 0.14 ns margin, not its own edits.
- The step study of the equalizer has no common laser phase noise case, and
  floating point is worse than fixed point on the strong echo, not analysed
  (`doc/fixed_point.rst`).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS counts as signed off. It also
uses OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (with
`read_slang`), Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy
and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: model tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement with the flow checks, `signoff run --early` on the placed database, the floorplan check, the own simulations and `make monitor-sims` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages, each rerun only when the content of its inputs changes |
| `make eco` | the scripted ECO on the routed database (`flow/eco.tcl`), written as the flow variant `eco` |
| `make signoff` | from a clean build: the flow to GDS, the ECO, `signoff run signoff/demod.toml` and, beside it, the floorplan and clock checks and the own simulations on the final layout, then `make views`; fails when any of them fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; the release bars (`signoff run signoff/demod.toml --release`) take a run of their own afterwards, since the command compares a release with the record |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SPEF of each corner, max and min Liberty views of func and shift per corner compared with flat timing, stand-alone SDC per mode and corner read back in OpenSTA, and the STIL test view (`make test-view`) |
| `make monitor-sims` | the `config_resend` run of the extra bench (testbench with the monitors of `tb/demod_monitors.sv`) on the RTL with Verilator, the check behind the fault `no_resend_after_ring_reset` |
| `make final-sims` | scan shift through the chains of the test view, the test view's procedures driving the final netlist (`scripts/run_stil_sim.sh`), four-state runs on the synthesized and the final netlist and on the final netlist with the resets held from time zero, and the controller simulation |
| `python3 model/make_vectors.py` | regenerates the test vectors in `tests/cases/` |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, channel and vector generator |
| `tests/` | vectors (`cases/`), planted faults, own simulations |
| `flow/` | ORFS configuration, constraints per mode, hook scripts, the ECO |
| `scripts/` | own checks, hand-off views and the test view |
| `signoff/` | sign-off configuration, limits and pending items |
| `doc/` | specification, interface, floorplan, integration notes, review table, verification, own checks, fixed point |
| `runs/` | run table, run records and layout pictures |
