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

The picture is the routed design of run `route-1` (SRAMs yellow). The
placed design of run `place-1`, coloured by unit, is in `runs/placement.png`.

**The block is not signed off.** The first sign-off run (`signoff-1`, on
the routed database of `route-1`) was cut short before its DRC deck
finished, and it failed crossings, electrical, slack and clocks. Every open
item stands in `signoff/pending` with its figure. The main cause is one
flow fault: the flow's SDC holds `scan_en` by case analysis, so the resizer
never buffered it, and the frame-buffer memory enables, which the SRAM
wrappers gate with `scan_en`, see slews of hundreds of nanoseconds.

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| sample rate, workload | 100% | 100% (11 of 11 codewords) | bench `+test=workload`, 556f56c |
| testbench runs | 12 runs pass | 12 of 12 on RTL, on the synthesized and on the final netlist | `signoff-1`, bfabf7d |
| coverage (lines, branches) | 90% | passed | `signoff --only coverage`, 556f56c |
| mutants (all, control) | 85%, 70% | 26 of 30, and the control set, passed | `signoff --only mutants`, 556f56c |
| equivalence, RTL against final netlist | proved | passed (equiv, rtl) | `signoff-1` |
| cells | about 32,000 placed | 39,635 placed at `EQ_TAPS` 2; plan corrected to about 40,000 | `place-6`, 72d9108 |
| clk_dsp setup at placement | WNS no worse than -0.376 ns | -0.331 ns | `place-6`, 72d9108 |
| clk_fec setup at placement | WNS no worse than -0.5 ns | +1.452 ns | `place-6`, 72d9108 |
| starting utilization, outline | 52%, 1.6:1 | 52.0%, 1886.88 x 1179.36 um core | `place-6` |
| region density after placement | at most 70% | 53.5% (west band, highest) | CI dry run of b73ba43 |
| global-route overflow | none | 0 | `grt-1` |
| detailed-route violations, antennas | none | 0, 0 | `route-1`; signoff routing and antenna passed |
| setup, slow corner, routed | no negative slack | -18.605 ns on 7 SRAM enables (scan_en fault) | `signoff-1` |
| hold, all corners and modes | no negative slack | -0.344 ns (scan_in[9], func), -0.166 ns (shift) | `signoff-1` |
| insertion delay | at most 3.5 ns | 3.249 (dsp), 3.271 (fec), 3.155 (ring) ns | `scripts/check_clocks.tcl`, `route-1` |
| skew per domain | at most 0.6 ns | 0.842 (dsp), 0.909 (fec), 0.267 (ring) ns | `scripts/check_clocks.tcl`, `route-1` |
| static IR drop | 3% per rail | 0.13% (VDD); signoff ir passed | `signoff-1` |
| LVS | clean | passed, 12 of 12 | `signoff-1` |
| DRC | clean | not finished | `signoff-1` |
| controller simulation | two pulses per capture, no glitch | 368,683 and 368,681 checks passed | `scripts/run_controller_sim.sh`, 72d9108 |
| scan shift through every chain | all ten chains | 61 checks passed (8 x 345, 397, 188 flops) | `scripts/run_scan_sim.sh`, `route-1` |
| four-state simulation | no unknown control output after reset | 51,387 checks passed | `scripts/run_fourstate_sim.sh` |

The block is flat, so no flat timing across levels is needed.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS counts as signed off. It also
uses OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy and pytest, and
the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make test` | the CI checks: model tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement with the flow checks, `signoff run --early` on the placed database, the floorplan check and the own simulations |
| `make synth`, `make floorplan`, `make place` | flow stages, each rerun only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS from a clean checkout, then `signoff run signoff/demod.toml` and the own checks (written, not yet run end to end) |
| `python3 model/make_vectors.py` | regenerates the test vectors in `tests/cases/` |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, channel and vector generator |
| `tests/` | vectors (`cases/`), planted faults, own simulations |
| `flow/` | ORFS configuration, constraints per mode, hook scripts |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, limits and pending items |
| `doc/` | specification, interface, floorplan, integration notes, review table, verification |
| `runs/` | run table, run records and layout pictures |
