Design review
=============

The findings below were found in the plan before design work, R1 to R12 in
a first reading and R13 to R16 in a second. Each was worked through a
concrete failing case, and the plan and this specification carry the fix.
The last column names the test or run that covers it, and its state at the
commit that last changed this table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Full-width complex products everywhere give about 54,000 cells at three taps and 46,000 at two, twice the size target, and a tap moves only 7,800 cells.
     - high
     - Formats fixed from a fixed-point study on the model (``fixed_point.rst``), three-multiplier complex products, per-unit budgets, equalizer synthesized alone first.
     - Hierarchical synthesis with per-module counts at ``EQ_TAPS`` 2 to 5 (``runs/``); placed cells in CI. Run ``place-1``: 37,273 synthesized cells at two taps, 44,627 at three; ``EQ_TAPS`` 2 still misses the plan, which is corrected (``specification.rst``, Size).
   * - R2
     - With SRAM columns west and east, the centre column held 0.36 mm2 of logic in 0.41 mm2, over 100% after the tree, while the east column was nearly empty.
     - high
     - SRAMs in facing pairs on the north and south edges with 100 um channels; a band across the die in data-flow order; regions sized from synthesized areas.
     - Region density after global placement (``scripts/check_floorplan.tcl`` in CI); global-route overflow. Run ``place-1``: highest region 54.9%, one 100 um bin at 73.8%. Run ``full-1``: highest region 54.2% (west band), global-route overflow 0.
   * - R3
     - One phase enable loaded all four shadow weights with the same aperture's update, losing 6 dB of combined power, and repeated 64 times a window.
     - high
     - 4-bit counter with phase and aperture fields; operand loads at phase 0, only the selected shadow at phase 3; idempotent update; proof over all 16 counter values.
     - Workload with four apertures at distinct phases and gains against the model; RTL assertions on shadow slots and operand stability. Workload passes (11 of 11 codewords bit-exact); the assertions hold in every run. The 16 counter values loaded before capture pulses are not simulated.
   * - R4
     - A fec reset alone while a frame buffer was half written let the deinterleaver finish a mixed codeword that was then sent; a dsp reset during a read sent seven stale codewords.
     - high
     - A partner reset ends the work in progress at both ends; the deinterleaver waits for the next marker, the reader drops the rest and lowers ``dec_valid``.
     - Testbench reset runs at the first, middle and last nibble and at the pointer advance; the scoreboard accepts only codewords begun after the reset. Passes (``reset_dsp``, ``reset_fec``).
   * - R5
     - After a reset of one side the configuration copies disagreed with the ring registers, and a transfer in flight could load a mix of bits.
     - high
     - The ring resends the whole configuration after its own or a partner reset; copies reset to the ring defaults; bus held from request to acknowledgement.
     - Testbench ring run with programmed values and each reset alone; four-state simulation after reset. Passes (``config``); four-state simulation passes (51,387 checks).
   * - R6
     - The ring clock mux switched on ``test_mode`` alone and gave a 0.1 ns pulse; a ``scan_en`` change inside a capture pulse left a runt.
     - high
     - Same controller in every domain, ``test_mode`` synchronized, tester protocol with 320 ns guards.
     - Controller simulation stepping each ``test_mode`` and ``scan_en`` edge in 0.1 ns steps across every running clock. Passes: 538,283 checks, and 538,278 with a reset pulse in every capture, which failed before the controller fix.
   * - R7
     - Gated branches ended 0.6 ns late and SRAM clock pins 0.5 ns early, 1.1 ns of skew against 0.6 ns.
     - high
     - SRAM clock pins joined to leaf nets after the tree. The gated branches came out early, not late, so they are padded after the tree: every net whose sinks arrive more than 0.4 ns ahead of the domain's latest gets buffers in front of them.
     - Arrivals of every clock after the tree, flops, gated registers and SRAM pins included (``scripts/check_clocks.tcl``). First tree (``runs/clock_tree.rst``): skew 0.889 ns dsp, 1.120 ns fec, 0.359 ns ring. Run ``full-1``, routed and extracted: skew 0.515, 0.369 and 0.270 ns, met; fec insertion 3.617 ns against 3.5 (its clock mux had been moved from its gate). Final layout (``full-3``, ``signoff-5``): insertion 2.978, 3.231 and 3.048 ns, skew 0.359, 0.285 and 0.220 ns; passes (``runs/full_pass.rst``).
   * - R8
     - A partner reset asserted asynchronously inside a running domain let ``dec_valid`` change inside the decoder's hold window.
     - medium
     - Partner resets pass an asynchronous-assert synchronizer and one register of the receiving clock; the pointer comparison is registered once more.
     - Testbench run with each reset at 16 offsets in a ``clk_fec`` and a ``clk_dsp`` period, with an assertion that ``dec_`` outputs change only just after a ``clk_fec`` edge. Passes (``reset_offsets``).
   * - R9
     - ``sample_rate_pct`` counted from the start of the run, so a flawless run scored 95% and a design dropping one codeword in twenty would pass.
     - medium
     - Count from the first codeword that the model delivers; every later codeword must arrive and match; markers 4,160 cycles apart.
     - Workload figure; the planted fault ``tests/faults/drop_codeword.patch`` (a ``[[fault]]`` in ``signoff/demod.toml``) must fail it. The workload gives 100; the fault gives 90.91 and fails.
   * - R10
     - Metal5 stripes parallel to the Metal1 rails touched one rail pair in ten and took signal tracks over the SRAMs.
     - medium
     - Rails joined to TopMetal1 by via stacks; Metal5 straps over the SRAMs only.
     - ``check_power_grid`` on VDD and VSS at the floorplan; the grid and drop checks of ``signoff``. ``check_power_grid`` passed on VDD and VSS at the floorplan (``place-1``); in ``signoff-2`` the grid check passed and the static drop was 0.138% (1.66 mV).
   * - R11
     - The SRAM read budget used a 0.15 ns setup; input hold of up to 1.0 ns at the slow corner was not budgeted.
     - medium
     - Read and write registers in the channel at the SRAM pins; about 0.75 ns of hold delay on switching inputs.
     - Setup and hold from ``DOUT`` to the read registers and from the registers to the SRAM inputs at both corners, after the tree. Hold at the fast corner missed by up to 0.18 ns at SRAM inputs before the tree. In ``signoff-2`` every path met setup and hold at the slow, typical and fast corners in all three modes (worst hold +0.033 ns, fast, func).
   * - R12
     - The correlator's first window after a dsp reset read the other bank, which held old or unknown data, and every later output became unknown.
     - medium
     - A written flag per bank, cleared by reset; the correlator and update skip a window whose bank is not marked.
     - Four-state simulation for more than 600 cycles after reset; dsp reset in mid-traffic compared with the model. Four-state run passes over 16,765 cycles after reset; ``reset_dsp`` passes.
   * - R13
     - With the constant-modulus update taken on both samples of a symbol, a mid-symbol sample at a reversal has no constant modulus and feeds noise into the side tap, which grows until the detector's sample loses about 3 dB on a clean channel.
     - high
     - The taps adapt only on the sample that the detector uses (``n mod 2 = p``), with the detector's phase passed to the update pipeline; the loop stays at 11 cycles.
     - Model tests ``test_equalizer_on_every_sample_drifts`` (old rule: side tap (-105, 234), noise gain 2.01, 3.0 dB; new rule: (-2, 34), 1.02) and ``test_equalizer_adapts_on_detector_sample_only``; the ``lms_loop`` assertions in every bench run. Passes.
   * - R14
     - A low ``smp_valid`` had no stated effect. Read as a skipped word it moves the stream against the symbol strobe; and with no stall, the taps and estimator windows adapt on whatever the input holds before data starts.
     - medium
     - A low ``smp_valid`` is a lost sample whose time passes (zero input, counters run). No tap update that depends on it is taken, and the estimator window that holds it is discarded.
     - Model tests ``test_invalid_sample_stops_tap_updates`` and ``test_invalid_sample_discards_estimator_window``; vector cases ``gaps`` and ``lost_sample`` bit-exact on the bench. Passes. At the step of 6, the reset value then, the bench could not tell the equalizer part of the rule, since every update term near a lost sample rounded to zero. At the present step of 3 it can: with the old rule (and the RTL assertions changed to match) ``gaps`` fails, codeword 1 of ``lost_sample`` differing in 4 words.
   * - R15
     - The tester protocol let ``test_occ_sel`` change in the vector that lowers ``scan_en``. Each controller synchronizes the pins separately, so with a little skew two domains open their gates and capture on unrelated clocks.
     - high
     - ``test_occ_sel`` changes only while ``scan_en`` is high, at least 320 ns before it falls, and holds until ``scan_en`` rises again.
     - Controller simulation with the select change swept across every clock phase inside the protocol: 1,600 captures, none in two domains. ``+violate=select`` (change 0.5 ns after the fall) gives 44 captures in two domains and fails.
   * - R16
     - An asynchronous source reset set the held configuration bus (or status snapshot) to its defaults while the other domain was capturing it, so the copy could take a mixed word that nobody wrote.
     - high
     - The held words sit in registers without reset that load only with the request toggle; only the toggles and handshakes are reset.
     - RTL assertion ``held_before_capture`` (the held word is still for a receiving period before capture) in every bench run, and the ``reset_transfer`` run of 56 resets during transfers. With the earlier registers the assertion fails in five runs; with the present ones all pass.

Functional ECO ``aperture_off``
-------------------------------

The ECO plan for ``aperture_off`` (release 1.1, ``AP_OFF`` in ``CONTROL``) had
one review round, which found E1 to E5. E1 and E2 concern the function, E1 at
a limit of the field (all four apertures removed), and E3 to E5 the ECO's
budgets. Each was worked through a concrete failing case, and the plan, the
patch and the specification carry the fix. The runs are those of the ECO's
sign-off configuration, ``eco/aperture_off/signoff.toml``, and of the own
checks on its layout (``runs/aperture_off.rst``). The ECO's files in
``eco/aperture_off/`` are outside the build and run at commit 03b8ed4, and
the tree carries ``AP_OFF`` in ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - ``AP_OFF`` = 1111 with ``smp_valid`` high: ``x_ok`` stays 1, the windows are marked clean and every correlation is 0, so each weight moves by ``(0 - w) >>> 1`` per window and settles at 0 or -1. After ``AP_OFF`` = 0000 the combined signal is within 4 of 0, rounds to 0 in the correlator, and the weights never recover without ``rst_dsp_n``.
     - high
     - ``x_ok`` is low while all four apertures are removed, so the update skips those windows and the weights hold. The specification states a removed aperture's weight decay and its recovery.
     - ``syncloss`` run: all four removed for 54 windows, then restored, and codewords match the model within 23 windows. The fault ``no_x_ok_term`` fails that run.
   * - E2
     - A write that changes only ``AP_OFF``: the clock gate of the held bus is enabled by ``start``, which contains ``bus != cfg_in``. Copying only register cones into the layout leaves the gate's 31-bit compare, so the new bus bits are never clocked while ``req`` toggles, and equivalence fails on them.
     - high
     - Clock-gate enable pins are cone endpoints. The bus gate's enable and the next state of ``req`` take the widened compare, and ``pending`` needs no change, since the compare does not count while it is set.
     - ``config`` run: three writes that change only ``AP_OFF``, each read back, with codewords equal to the model's under the new mask. ``equiv`` against the resynthesized patched netlist passed. The widened compare was written by hand, since the synthesized cones of ``req`` and the gate enable were 113 gates.
   * - E3
     - Every sample register's D input takes ``ap_off[k]``, so a cone copy replaces all 64 input gates and the ``smp_valid`` buffer tree (about 130 cells removed against 100). The copied gates join the port nets directly and leave the 64 port buffers from placement without loads, and the electrical check fails if those are removed.
     - medium
     - The 64 input gates are edited in place, and only their select pins move to four new select nets. The port buffers stay.
     - Frozen figures of run ``apoff-3``: 95 cells added, 11 removed (the ``smp_valid`` buffers and one inverter). The ``electrical`` check, port buffers included, passed.
   * - E4
     - The flow's final database without the timing ECO lacks its 30 drive buffers and 76 hold buffers (a bus net of 314.5 fF against 300 fF). With the frozen start there and the patch on the timing ECO's database, the frozen figures also count the timing ECO's 107 cells and 215 rerouted nets.
     - medium
     - The ECO's input and its frozen start are both the final layout of release 1.0, after the timing ECO.
     - ``[frozen]`` start is release 1.0's final layout after the timing ECO. ``electrical`` and ``slack`` passed on the ECO's layout in every mode and corner.
   * - E5
     - Added copy flops hung on the clock-gate output sit ahead of the gate's own subtree and its leaf-balance buffers, about 0.9 ns early against the latest dsp sink, beyond the 0.6 ns skew limit.
     - medium
     - Added flops join their siblings' leaf nets. Where no leaf has room under the fanout limit, one leaf buffer per group is added and listed under the frozen table's ``except``.
     - ``scripts/check_clocks.tcl`` on the ECO's layout in every mode: every added register found a sibling leaf under the fanout limit, no leaf buffer was needed, and ring skew is 0.230 ns (limit 0.6).

The same round checked the following and found them to hold:

* ``ap_off`` as the first, most significant member of ``dsp_cfg_t`` keeps the
  names of the existing bus and copy registers.
* A zeroed aperture gives exactly 0 in the sum and in its correlation.
* The reset defaults (0000 in the ring register and the dsp copy) and the
  resend of the whole configuration after a partner reset cover the new bits.
* The existing crossing entry of the dsp configuration covers the new bus
  bits.
* The ring chain grows from 188 to 196 flops (ring register and held bus)
  and the shortest dsp chain by four (dsp copy), both staying under the fec
  chain's 397. In the layout that chain went from 346 to 350.
* Setup holds on the 1.2 mm path from ``ap_off`` to the input registers.
* ``cells_added`` of at most 250 and ``nets_rerouted`` of at most 1,000 are
  reachable.
* The bench is limited to twelve runs, so new tests go into existing runs.

Speed grade 150
---------------

The plan of level ``demod_150`` (``clk_dsp`` at 6.667 ns, release 1.1's
function) had one review round, which found S1 to S5. Each was worked through
a concrete failing case, and the grade's settings and this specification
carry the fix. The runs are in ``runs/grade_150.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A fallback for the equalizer path that split the tap sum moved the accumulate to edge 11 and the tap read to edge 12. The model's update delay is fixed at 9, so once a tap changes the codewords differ from the model and the ``lms_loop`` assertions fire.
     - high
     - No stage is added. The grade is built from level ``demod``'s RTL, and timing is closed by placement, repair, clock work and the timing ECO.
     - The grade has no RTL of its own. On g150-1 its netlist was release 1.1's synthesis but for two delay cells, and ``equiv`` and ``rtl`` passed (final netlist against release 1.1's RTL). At release 1.2 the bench, built at 100 fs by the grade's design file, passed 11 of 12 runs on the RTL and 22 of 24 on the netlists; ``reset_transfer`` failed only on ``STATUS`` reads that counted one clock against another. With that read timed in ``clk_dsp`` cycles (release 1.2.1, ``doc/verification.rst``, Reset mechanisms) ``signoff run signoff/demod_150.toml --only bench,coverage,mutants,gatesim`` passed 12 of 12 runs, 100% of lines and branches, 29 of 30 and 19 of 20 mutants and 24 of 24 gate runs. Setup at the slow corner after the ECO: +0.0127 ns, the worst paths in the correlator and the equalizer's update products.
   * - S2
     - Sizing the core again from the grade's netlist moves it by a row past the outline goal and shifts every pin, and the floorplan check held placed cells to 40,000 +-10%, which the grade misses.
     - high
     - Level ``demod``'s die and core are fixed areas and its pin places are read back from its placed database. The starting utilization is checked against that core, and the floorplan check takes the project's cell plan per level (44,000 for the grade, derived in the specification).
     - ``scripts/check_floorplan.tcl`` on g150-3's placed and final layouts: all passed, die and core equal to level ``demod``'s, 149 of 149 pins at its places, starting utilization 52.1%, 41,437 and 45,906 cells. ``goals`` passed (``die_area_um2`` 2,279,953). CI writes the pin places again from level ``demod``'s placed database and compares them.
   * - S3
     - The first zero sample after ``rst_dsp_n`` moves from 18-24 to 20-26, the ``AP_OFF`` write-to-zero time from 62.6-70.1 ns to 60.0-66.7 ns and the frame from 3,127 to 2,773 ``clk_fec`` cycles, and the locked bench bounds the resend only loosely.
     - high
     - Edge counts in one clock stay. The interface restates every figure that depends on the period, and an own simulation covers the ``AP_OFF`` ranges over the clock phases.
     - ``make ap-off-timing-sims``: at 6.667 ns 48 writes (60.089 to 66.617 ns) and 48 releases (samples 21 to 26) passed, 675 checks; with the ranges narrowed by one sample or 1 ns it failed. Interface, section Speed grade 150.
   * - S4
     - 7.518 is written out in level ``demod``'s SDC, settings, design file and own simulations, so the controller simulation would pass pulses 7.518 ns apart and the bench would run the grade at 133 MHz.
     - high
     - The grade's constraints, settings and design file are its own, with every ``clk_dsp`` figure from the ``dsp_period`` line. The own simulations take the period from the level, and every bench run of the grade gets ``+period_ns=6.667``, with the bench built at 100 fs so that the clock runs that period exactly.
     - Controller simulation at 6.667 ns (554,650 and 554,645 checks), failing with the clock at 7.518 ns; STIL simulation of the grade's test view at 6.667 ns (66, 59 and 59 checks, pulses 6.667 ns apart); ``sdc`` and ``constrained`` passed on g150-1. Releases 1.0 and 1.1 rebuilt by ``make aperture-off`` on a clean clone of a2485d4: final netlists and DEFs of ``base``, ``eco`` and ``aperture_off`` identical to ``full-8``'s. Run ``full-9``, one ``make signoff`` of the three levels on a clean clone of c7f4935, rebuilt them byte for byte again, with the grade's layout equal to g150-3's; ``sdc`` and ``constrained`` passed there on all three (``runs/release_1_2.rst``).
   * - S5
     - The threshold below which release 1.x paths fail was given as about 0.88 ns; it is (7.518 - 0.226) - (6.667 - 0.200) = 0.825 ns.
     - low
     - Corrected in the specification.
     - None needed.
