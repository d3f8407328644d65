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

The picture is the final layout of run `full-3` after its ECO (SRAMs
yellow). The placed design of run `place-1`, coloured by unit, is in
`runs/placement.png`.

**The block is signed off at its level**: `signoff-5` ended with
`SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels,
record` (record is not applicable in the run that writes `runs/signoff.csv`),
and the project's own checks below pass. `signoff/pending` is empty. The
layout is that of run `full-3`, a `make signoff` from a clean checkout of
6aae0a5 that was stopped in its ECO stage; the ECO stage was then run again
with the ECO script of 54edddb (`make eco`), followed by the sign-off run and
the own checks, each by hand. The last `make signoff` that ran end to end
from a clean checkout is `full-1` (e3215d1), whose verdict was FAIL
(`runs/full_pass.rst`).

RTL freeze: the RTL is frozen at commit 6aae0a5. Since then an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Figures of `signoff-5` come from `signoff run signoff/demod.toml --record`
on the final layout of run `full-3` (commit 54edddb); its figures are in
`runs/signoff.csv`, and the runs are recorded in `runs/`.

| target | limit | result | run, commit |
|---|---|---|---|
| sample rate, workload | 100% | 100% (11 of 11 codewords) | `signoff-5` |
| testbench runs | 12 runs pass | 12 of 12 on RTL, on the synthesized and on the final netlist | `signoff-5` |
| coverage (lines, branches) | 90% | 100% of lines, 99.6% of branches | `signoff-5` |
| mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff-5` |
| equivalence, RTL against final netlist | proved | passed (equiv, rtl) | `signoff-5` |
| cells | about 40,000 placed (plan corrected from 32,000) | 43,403 placed (37,936 synthesized), 653,431 um2 of cells, 59.8% utilization | `signoff-5` |
| setup, every mode, slow/typical/fast | no negative slack | +0.319 ns worst (func and capture, slow); shift +2.448 ns | `signoff-5` |
| hold, every mode and corner | no negative slack | +0.064 ns worst (func and capture, fast); shift +0.066 ns | `signoff-5` |
| slew, capacitance, fanout, clock slew | Liberty and specification limits | passed (electrical 28 of 28, clocks 27 of 27) | `signoff-5` |
| global-route overflow | none | 0 | `full-3` |
| detailed-route violations, antennas | none | 0, 0 | `full-3`, `signoff-5` |
| DRC | clean | 0 violations | `signoff-5` |
| LVS | clean | passed, 12 of 12 | `signoff-5` |
| static IR drop | 3% per rail | 0.108% (1.30 mV) | `signoff-5` |
| insertion delay | at most 3.5 ns | 2.978 (dsp), 3.231 (fec), 3.048 (ring) ns in func and capture; 2.669, 2.895, 2.703 ns in shift | `scripts/check_clocks.tcl`, `full-3` |
| skew per domain | at most 0.6 ns | 0.359 (dsp), 0.285 (fec), 0.220 (ring) ns in every mode | `scripts/check_clocks.tcl`, `full-3` |
| starting utilization, outline, density, chains | 52%, 1.6:1, at most 70% | all passed; highest region 54.3% (west band) | `scripts/check_floorplan.tcl`, `full-3` |
| controller simulation | two pulses per capture, no glitch, one domain per capture | 538,283 and 538,278 checks passed | `scripts/run_controller_sim.sh`, 54edddb |
| scan shift through every chain | all ten chains | 61 checks passed on the final layout (8 chains of 346 to 347, 397, 188 flops) | `scripts/run_scan_sim.sh`, `full-3` |
| four-state simulation | no unknown control output after reset | 51,387 checks passed | `scripts/run_fourstate_sim.sh`, `full-3` |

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
| `make signoff` | the whole flow to GDS from a clean checkout, the ECO, then `signoff run signoff/demod.toml` and the floorplan and clock checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views (LEF, slow and fast Liberty, netlist, SPEF, GDS, SDC) in `build/views` |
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
