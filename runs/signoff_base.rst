Sign-off on the flow's final database (route-1)
===============================================

``signoff run signoff/demod.toml -D variant=base -j 6 --out
build/signoff_full`` on ``base/6_final.odb`` and ``6_final.gds``, before the
ECO stage and before the ``[[timing.port]]`` entries for the scan ports in
func and capture were added. The run had not ended when this record was
written (drc, mutants and the rest were still running), so there is no
verdict line yet.

Passed: lock, design, size, structure, equiv, placement, bench (18 of 18),
parasitics, corners, coverage, grid, constrained, exceptions, antenna,
routing, power, lvs (12 of 12), macros, ir, gatesim.

Failed:

=========== ====================================================================================
check       items and figures
=========== ====================================================================================
crossings   157 unlisted crossings in func and 3,459 in capture (resets first; drafts in the run's ``crossings/unlisted.toml``)
electrical  slew at 3,459 ``SCE`` pins up to 205 ns (limit 2.507 ns), the unbuffered ``scan_en`` net; capacitance 346 fF at ``u_fec_reader/read_word[0]`` Q (limit 300)
slack       setup -18.605 ns at slow (func and capture), 7 endpoints, all SRAM memory enables (``fbuf3/u_mem/B_MEN``, ``fbuf2/u_mem/A_MEN``); hold -0.344 ns (``scan_in[9]`` to the first chain flop) in func, -0.166 ns in shift (``u_status_dsp/ack`` to its synchronizer)
clocks      clock-pin slew 150.69 ps at typical (limit 150) on ``u_rst_ring/u_sync/meta``
sdc         scan ports in func and capture have no ``[[timing.port]]`` entry (added to the configuration after this run)
=========== ====================================================================================

The memory-enable and ``scan_en`` items share one cause in the flow: the
resizer never buffered ``scan_en`` (case analysis holds it constant), and
the wrapper NOR gates on the enables see huge slews (see ``route.rst``).
The ECO stage lifts the case analysis before ``repair_design``, but it was
not run.

Follow-up runs on the same database
-----------------------------------

After the run, ``[[crossing]]`` entries were written from the run's drafts
and ``signoff run signoff/demod.toml -D variant=base --only crossings``
was repeated. The first repeat still failed one item: the reset pins reach
the clock controllers' pulse flops directly (``occ_dsp.hold`` feeds the
gate's ``GATE`` pin), which the reset scheme does not allow. Those flops
hold 0 in ``func`` through a reset and its release, so they got an entry of
their own, and the second repeat passed 11 of 11 crossing items.

The scan ports got ``[[timing.port]]`` entries and delays in ``func`` and
``capture``, and the shift SDC now cuts the functional-clock arc of the
controller muxes (``check_setup`` had found 3,357 registers with two clocks
in ``shift``). ``signoff --early`` on a fresh placement then passed lock,
sdc, constrained and exceptions. Neither change has been through a whole
sign-off run yet.

Diagnosis of the main failure, for the next flow run: ``scan_en`` must be
buffered. The flow's SDC holds it at 0 by case analysis, so the resizer
treats it as a constant and left one net of 3,379 pins, whose slew of about
205 ns also reaches the memory enables through the SRAM wrappers' NOR gates
and gives the setup misses of up to -18.6 ns. The closing notes of the
sign-off tool advise leaving the enable free in the flow's SDC and letting
the sign-off modes hold it by case analysis.
