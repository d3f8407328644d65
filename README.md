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

![routed layout](runs/aperture_off.png)

The layout of release 1.1 (run `apoff-3`): the eight SRAMs in yellow, the
standard cell rows in grey, Metal2 routing in blue and Metal3 in red (the
supply grid and the upper layers are left out), and the 95 cells of the
`aperture_off` ECO in green, each drawn as a 16 um square. Release 1.0's
layout is `runs/final.png`.

**The block is signed off at its level, in both releases.** Run `full-8`,
one uninterrupted `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on a
clean checkout of commit 4aeb17a, ended with `SIGNOFF PASS demod: 30
passed; not applicable: frozen, rebuilt, levels, record` and `SIGNOFF PASS
demod_aperture_off: 31 passed; not applicable: rebuilt, levels, record`
(record is not applicable in the run that writes `runs/signoff.csv`), and
every own check and `make views` of both releases passed in the same run
(exit 0, 212 minutes; `runs/release_1_1.rst`). `signoff/pending` is empty.

**Release 1.0.1** is commit 5ede6a2. It adds to release 1.0 (ac98a44) a
test that fails on each mutant that survived there but one argued
equivalent, a monitor of the configuration resend after a ring reset with
its fault, power-up and reset runs from random start values, the test view
driving the final netlist in simulation, a four-state run with the resets
held from time zero, and Liberty views characterised at a stated clock-pin
transition. It changes no file under `rtl/` or `flow/`, and its layout is
that of release 1.0: the final netlist and DEF are identical to those of
`full-6`, and so is every figure of the record (`runs/release_1_0_1.rst`).
The release run, `signoff run signoff/demod.toml --release`, ran on
`full-7`'s build in the same checkout (its record equals the committed one)
and ended with `SIGNOFF PASS demod: 31 passed; not applicable: frozen,
rebuilt, levels` in 10 minutes. At a release the mutant bars count the
design's own bench alone, which gave 29 of 30 and 18 of 20 with survivors
13, 105 and 106. Its DRC note says that the kit's extra rules were not run,
since the block has over 10,000 cells. Release 1.0 is ac98a44 (`full-6`).

**Release 1.1** is commit 4aeb17a. It adds `AP_OFF`
(`CONTROL` bits 7:4), with which the ring removes any of the four
apertures, as a functional ECO on release 1.0's final layout
(`runs/aperture_off.rst`). The RTL and flow scripts of release 1.0 stay
as they are (`git diff 5ede6a2 -- rtl flow` is empty). The change is a
set of patches in `eco/aperture_off/` that `make` applies to a copy under
`build/`, and the ECO is `eco/aperture_off/eco.tcl` on the routed
database, signed off by `signoff/demod_aperture_off.toml` with the same
limits, a `[frozen]` table and its own targets. The ECO's layout was made
in run `apoff-3`, and `full-8` rebuilt it from a clean checkout exactly
(same final netlist and DEF), together with release 1.0's, whose netlist,
DEF and record equal `full-7`'s. On `full-8`'s build the release runs gave
`SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels`
and `SIGNOFF PASS demod_aperture_off: 32 passed; not applicable: rebuilt,
levels`, with the design's own bench at 29 of 30 and 19 of 20 mutants in
both. Commits after 4aeb17a change tests and records only
(`runs/release_1_1.rst`).

RTL freeze: the RTL is frozen at commit 6aae0a5, and no RTL file has
changed since. Release 1.1 changes the RTL only through
`eco/aperture_off/rtl.patch`.

## Targets and results

Release 1.0's figures come from run `full-7` (commit 5ede6a2) and are recorded
in `runs/release_1_0_1.rst`. Release 1.1's come from run `apoff-3` and its
sign-off (`runs/aperture_off.rst`); `full-8` reproduced both layouts and
every figure below (`runs/release_1_1.rst`). The sign-off figures of both
are in `runs/signoff.csv`.

| target | limit | release 1.0, `full-7` | release 1.1, `apoff-3` | check |
|---|---|---|---|---|
| sample rate, workload | 100% | 100% (11 of 11 codewords) | 100% | `signoff` bench, goals |
| testbench runs | 12 runs pass | 12 of 12 on RTL, on the synthesized and on the final netlist | 12 of 12 on RTL, on the synthesized and on the final netlist, with the ECO's added checks | `signoff` bench, gatesim |
| coverage (lines, branches) | 90% | 100% of lines, 100% of branches | 100% of lines, 100% of branches | `signoff` coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 with the extra bench; 29 of 30, 18 of 20 by the design's bench alone, which binds at a release | 30 of 30, 19 of 20 with the extra bench; 29 of 30, 19 of 20 by the design's bench alone | `signoff` mutants |
| equivalence, RTL against final netlist | proved | passed (equiv, rtl) | passed, against the resynthesized patched netlist and the patched RTL | `signoff` equiv, rtl |
| cells | about 40,000 placed (plan corrected from 32,000) | 43,786 placed (37,936 synthesized), 664,774 um2 of cells, 60.3% utilization | 43,877 placed (37,901 synthesized), 666,416 um2 of cells, 60.4% utilization | `signoff` size, placement |
| outline | die at most 2,285,000 um2 | 2,279,953 um2 (1,902.72 x 1,198.26 um) | unchanged (frozen) | `signoff` goals |
| setup, every mode, slow/typical/fast | no negative slack | +0.351 ns worst (func and capture, slow); shift +2.705 ns | +0.171 ns worst (func and capture, slow, `smp_valid` to an input register); shift +3.079 ns | `signoff` slack |
| hold, every mode and corner | no negative slack | +0.128 ns worst (shift, fast); func and capture +0.130 ns | +0.131 ns worst (shift, fast); func and capture +0.133 ns | `signoff` slack |
| slew, capacitance, fanout, clock slew | Liberty and specification limits | passed (electrical 28 of 28, clocks 27 of 27, clock-pin slew 136 ps at typical) | passed (electrical 28 of 28, clocks 27 of 27) | `signoff` electrical, clocks |
| global-route overflow, router violations | none | 0, 0 | router violations 0 (the ECO's route report is empty); the incremental global route reports no overflow figure | flow logs, `signoff` routing |
| antennas | none | 0 | 0 | `signoff` antenna |
| DRC | clean | 0 violations | 0 violations | `signoff` drc |
| LVS | clean | passed, 12 of 12 | passed, 12 of 12 | `signoff` lvs |
| static IR drop | 3% per rail | 0.145% (1.74 mV) | 0.145% (1.74 mV) | `signoff` ir |
| power on the workload | none set | 80.8 mW | 80.9 mW | `signoff` power |
| insertion delay | at most 3.5 ns | 3.018 (dsp), 3.278 (fec), 3.118 (ring) ns in func and capture; 2.715, 2.954, 2.798 ns in shift | 3.023 (dsp), 3.280 (fec), 3.165 (ring) ns in func and capture; 2.721, 2.956, 2.850 ns in shift | `scripts/check_clocks.tcl` |
| skew per domain | at most 0.6 ns | 0.352 (dsp), 0.322 (fec), 0.215 (ring) ns in every mode | 0.351 (dsp), 0.322 (fec), 0.230 (ring) ns in every mode | `scripts/check_clocks.tcl` |
| starting utilization, outline, density, chains | 52%, 1.6:1, at most 70% | all passed; 52.1%, highest region 54.3% (west band) | all passed on the final layout (chains of 350, seven of 347, 397 and 196 flops) | `scripts/check_floorplan.tcl` |
| controller simulation | two pulses per capture, no glitch, one domain per capture | 538,283 and 538,278 checks passed | 538,283 and 538,278 checks passed | `scripts/run_controller_sim.sh` |
| scan shift through every chain | all ten chains, as the test view lists them | 122 checks passed (8 chains of 346 to 347, 397, 188 flops) | 122 checks passed (chains of 350, seven of 347, 397 and 196 flops) | `scripts/run_scan_sim.sh` |
| test view driving the final netlist | two tree pulses at the functional period in the captured domain and none elsewhere, unload equal to a separate prediction | 66, 59 and 59 checks passed (dsp, fec, ring), 10,080 unloaded bits compared, none wrong | 66, 59 and 59 checks passed, 10,116 unloaded bits compared, none wrong | `scripts/run_stil_sim.sh`, `runs/stil_sim.rst` |
| four-state simulation | no unknown control output after reset, codewords delivered | 51,389 checks (synthesized), 34,624 (final netlist) and 34,629 (final netlist, resets held low from time zero) passed | 51,389, 34,624 and 34,629 checks passed; after the release, with `AP_OFF` written (`+ap_off`), 52,422, 35,369 and 35,374 | `scripts/run_fourstate_sim.sh` |
| hand-off SDC | read back with no unconstrained endpoint or unmatched object | 18 of 18 read-backs passed (9 files, bare netlist and layout) | 18 of 18 read-backs passed | `scripts/read_handoff_sdc.tcl` |
| Liberty views against flat timing | within 25 ps, at the clock-pin transition of the views (80, 50, 30 ps at slow, typ, fast) | 9 of 9 comparisons passed, largest difference 13.7 ps | 9 of 9 comparisons passed, largest difference 12.8 ps | `scripts/compare_views.tcl`, `runs/views.rst` |
| ECO frozen figures | `cells_added` at most 250, `cells_removed` at most 100, `nets_rerouted` at most 1,000 | not applicable | 95, 11, 221 (no start cell moved or resized) | `signoff` frozen, goals |

The ECO stage of `full-7`, like that of `full-6`, buffered 30 nets, upsized no balance buffer, added
76 hold buffers and rerouted 215 nets, where the ECO of `full-3` had
buffered 302, upsized 200, added 159 and rerouted 1,341 (`runs/closure.rst`).

The block is flat, so no flat timing across levels is needed.

## Open items

`signoff/pending` is empty. These weaknesses are known and listed where
they belong:

- The ECO widens the held bus's compare and the `CONTROL` read by hand
  rather than copying the synthesized cones, which were 113 and 61 gates
  (`runs/aperture_off.rst`, apoff-1). `equiv` proves the result against the
  resynthesized netlist.
- The ECO's worst setup path, `smp_valid` through the new aperture select to
  the input registers, has 0.171 ns at the slow corner, against 0.351 ns
  before the ECO.
- The `AP_OFF` latency was measured at the bench's clock periods only, with
  no transfer in flight and behind the resend after `rst_dsp_n`
  (`ap_off_latency` run of the extra bench). The late-synchronizer cases of
  the interface's latency table are reasoned, not simulated, since the RTL
  simulation has no metastability.
- The ECO's test vectors travel as a generated patch of 3.9 MB
  (`eco/aperture_off/vectors.patch`), checked against the patched generator
  by a model test.
- The scan simulations do not write `AP_OFF`, so on the ECO's netlist they
  check the new registers through the chains only. The four-state runs of
  release 1.1 write it (`+ap_off`) but check only that the outputs stay
  known and the read-backs; the effect on the codewords is checked in RTL
  by the ECO's bench and by equivalence.
- The ECO script is one stage of about 25 minutes that saves only its final
  database, so a change to it reruns every step of the ECO. It opens the
  incremental global route on the start database before the netlist edits,
  and the router takes the changed nets from that session; split into stages
  that restart from saved databases, it would route them differently and
  give another layout than the one signed off, so it was left whole.
- `eco/aperture_off/eco.tcl` repeats the net comparison and corner set-up of
  `flow/eco.tcl`, which stays unchanged with the rest of release 1.0's flow.

- Of the two survivors of release 1.0 that are not equivalent, `fbuf1`'s
  port A clock inverted is caught only by the frame buffer monitor of the
  extra bench (`[[extra_bench]]`), which is bound inside the design and
  therefore not allowed in the design's own bench, and which a release does
  not count. `u_ring_rst_in_fec`'s synchronizer without reset is caught by
  the last part of the `reset_ring` run of the design's own bench, so the
  design's bench alone gives 29 of 30 and 19 of 20 at the release bars
  (`signoff run signoff/demod.toml --only coverage,mutants`). The framer's
  `misses` survivor is argued equivalent (`doc/verification.rst`).
- The configuration resend after the ring node's own reset cannot be seen at
  the ports. Its monitor is bound to `cfg_sync`, which the flat netlists of
  the mutant check do not contain, so there it checks only in RTL runs
  (`make monitor-sims` and the faults check).
- The frame buffer monitor compares pin edges with the testbench clocks, which
  holds in zero-delay simulation only.
- The views are exact for the stated clock-pin transition. A chip that drives
  the clock pins more sharply makes the tree earlier, by up to 12 ps at slow
  at the lower end of the stated window (interpolated from a transition
  sweep), and only the upper end is carried in the views (`max_transition`).
  `sg13g2_buf_8` placed right at `clk_dsp` gives a transition below the
  window (`doc/integration.rst`).
- The test view was simulated with the project's own STIL reader, which
  supports only what the generator writes; no other STIL reader or ATPG tool
  has read it. The SRAM output registers start from the fill in that
  simulation, where a tester would find what the last read left, and only
  one seed was run. Data outputs are not strobed during capture.
- In Verilator the RTL never leaves a reset held from time zero, a property
  of the simulator's edge-driven RTL reset; the four-state runs on both
  netlists leave it (`runs/reset_at_zero.rst`).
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
| `make aperture-off` | release 1.1: the patches of `eco/aperture_off` applied to a copy under `build/aperture_off/src` (`make aperture-off-source`), that copy synthesized, and `eco/aperture_off/eco.tcl` run on the timing ECO's final layout, written as the flow variant `aperture_off` |
| `make aperture-off-monitor-sims` | the `config_resend` run of the ECO's extra bench on the patched RTL, the check behind the ECO's fault `no_resend_after_ring_reset` |
| `make signoff` | from a clean build: the flow to GDS, the timing ECO and the `aperture_off` ECO, `signoff run` of `signoff/demod.toml` and then `signoff/demod_aperture_off.toml`, and beside them the floorplan checks (placed and final layout), the clock checks and the own simulations on both releases' layouts, then `make views` of both releases; fails when any of them fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; the release bars (`signoff run ... --release`) take a run of their own afterwards, since the command compares a release with the record |
| `make views` | hand-off views of release 1.1 in `build/views` (`RELEASE=1.0`: release 1.0's in `build/views_1_0`): GDS, LEF, netlist, SPEF of each corner, max and min Liberty views of func and shift per corner compared with flat timing, stand-alone SDC per mode and corner read back in OpenSTA, and the STIL test view (`make test-view`) |
| `make monitor-sims` | the `config_resend` run of the extra bench (testbench with the monitors of `tb/demod_monitors.sv`) on the RTL with Verilator, the check behind the fault `no_resend_after_ring_reset` |
| `make final-sims` | scan shift through the chains of the test view, the test view's procedures driving the final netlist (`scripts/run_stil_sim.sh`), four-state runs on the synthesized and the final netlist and on the final netlist with the resets held from time zero, and the controller simulation, on the layout that `RELEASE` names (1.1 by default) |
| `python3 model/make_vectors.py` | regenerates the test vectors in `tests/cases/` |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, channel and vector generator |
| `tests/` | vectors (`cases/`), planted faults, own simulations |
| `flow/` | ORFS configuration, constraints per mode, hook scripts, the timing ECO |
| `eco/aperture_off/` | release 1.1's patches (RTL, model, testbench, vectors, faults), its design file and the ECO script on the routed database |
| `scripts/` | own checks, hand-off views and the test view |
| `signoff/` | sign-off configuration, limits and pending items |
| `doc/` | specification, interface, floorplan, integration notes, review table, verification, own checks, fixed point |
| `runs/` | run table, run records and layout pictures |
