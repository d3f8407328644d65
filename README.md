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

![placed layout](runs/placement.png)

The picture is the placed design of run `place-1` (SRAMs dark grey, cells
coloured by unit).

**The block is not signed off.** No run of `signoff` has given SIGNOFF PASS;
the open items are in `signoff/pending`.

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| sample rate, workload | 100% | 100% (11 of 11 codewords) | bench `+test=workload`, 556f56c |
| cells, planned | about 32,000 placed | 42,974 placed at `EQ_TAPS` 2; planned size corrected | `place-1`, 62052cc |
| testbench runs | 12 runs pass | 12 of 12, about 5 s | `signoff --only bench`, 556f56c |
| coverage (lines, branches) | 90% | passed | `signoff --only coverage`, 556f56c |
| mutants (all, control) | 85%, 70% | 26 of 30, passed | `signoff --only mutants`, 556f56c |
| clk_dsp setup at placement | WNS no worse than -0.376 ns | -0.658 ns before the correlator fix | `place-1`, 62052cc |
| clk_fec setup at placement | WNS no worse than -0.5 ns | +1.39 ns | `place-1`, 62052cc |
| starting utilization, outline | 52%, 1.6:1 | 52.0%, 1886.88 x 1179.36 um core | `place-1`, 62052cc |
| region density after placement | at most 70% | 54.9% (west band, highest) | `place-1`, 62052cc |
| controller simulation | two pulses per capture, no glitch | 368,683 and 368,681 checks passed | `scripts/run_controller_sim.sh`, 72d9108 |
| four-state simulation | no unknown control output after reset | 51,387 checks passed | `scripts/run_fourstate_sim.sh`, 62052cc netlist |
| insertion delay, skew | 3.5 ns, 0.6 ns | not measured yet | |
| setup and hold, three modes, two corners | no negative slack | not signed off yet | |
| static IR drop | 3% per rail | not measured yet | |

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
| `make signoff` | the whole flow to GDS from a clean checkout, then `signoff run signoff/demod.toml` and the own checks |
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
