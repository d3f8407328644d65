Closure runs (closure-1, closure-2)
===================================

The ECO of ``full-3`` (commit 54edddb) buffered 302 long nets, upsized 200
balance buffers, added 159 hold buffers and rerouted 1,341 nets over three
rounds. Each class had its cause in an earlier stage, and these runs moved
the repair there:

* Design repair sees all three corners (``CORNERS = slow typ fast``), since
  the typical corner has the tightest SRAM pin limits and the 150 ps
  clock-pin slew limit, and keeps a fifth below every slew and capacitance
  limit (``SLEW_MARGIN``, ``CAP_MARGIN`` 20) after placement, after the tree
  and at global route.
* SRAM nets whose driver and load stand more than 150 um apart (100 um for
  an SRAM output) get a buffer at the driver after the tree
  (``flow/long_nets.tcl``, shared with the ECO).
* Leaf-balance buffers are inserted as ``sg13g2_buf_8``, the size the ECO
  had upsized them to.
* Hold is repaired to the ECO's margin after the tree and at global route.

Both runs are ``make eco NUM_CORES=8`` in a work copy, followed by
``signoff run --only`` on the timing, electrical, clock, antenna and layout
checks (DRC, LVS and the function checks left out). closure-1 ran the flow of
b160a9e before the ECO skipped strongly driven SRAM nets; closure-2 ran with
that skip, the sink groups of the leaf balance (bb3354f) and the hold repair
after the antenna diodes (31ef8e7), but still with a hold margin of 0.1 ns.

Flow and ECO
------------

======================== ================ ================ ================
figure                   full-3           closure-1        closure-2
======================== ================ ================ ================
placement buffers        707              737              737
leaf-balance buffers     386 (buf_2)      486 (buf_8)      540 (buf_8)
SRAM nets buffered       in the ECO       278              274
hold buffers, tree       372              578              580
hold buffers, grt        83               49               50 and 4
grt setup / hold (ns)    +0.002 / +0.050  -0.055 / +0.103  -0.056 / -0.028
ECO before (ns)          see full_pass    +0.602 / +0.076  +0.583 / +0.071
ECO nets buffered        302              262              10
ECO balance upsized      200              0                0
ECO hold buffers         159              20               17
ECO nets rerouted        1,341            570              61
======================== ================ ================ ================

The ECO slacks are its own, in the flow mode at all three corners on the
flow's extraction. closure-2's grt hold of -0.028 ns is before the second
hold repair, which the same stage then ran after the diodes: in a separate
global-route run on closure-2's tree (``make do-5_1_grt``), it found 7
endpoints, added 4 buffers and ended at +0.100 ns.

closure-1's ECO did not print how its 262 nets split between the two rules.
Its SRAM rule counted every SRAM net that the flow had already given a
buffer, since the distance from a strong buffer at the driver to the SRAM
pin is unchanged. From closure-2 on, the rule skips a net
whose driver is already ``sg13g2_buf_8`` or larger: the ECO then found 4 nets
over its tightened limits and 6 long SRAM nets.

Sign-off checks
---------------

================= =============================== ===============================
check             closure-1                       closure-2
================= =============================== ===============================
setup, worst      +0.442 (func, slow)             +0.416 (func and capture, slow)
hold, worst       +0.094                          +0.050 (func and capture, fast)
clocks            fail: 151.38 ps at typical, 1   pass, 27 of 27
                  of 3,393 clock pins
electrical        pass, 28 of 28                  fail: 320 fF (at most 300) at
                                                  ``u_fec_reader/read_word[55]``
antenna, routing  pass                            pass
cell area (um2)   664,610                         659,150
================= =============================== ===============================

closure-1's clock slew miss was one leaf net of the ring domain whose sinks
stood up to a millimetre apart (``u_rst_ring/u_sync/q``, synchronizers of the
partner resets and ``u_cfg_fec/pending``); one balance buffer at the driver
drove them all. From closure-2 on, sinks more than 150 um from each other get
a balance buffer each, placed among them, and every clock pin met the limit.

closure-2's worst hold is an input port path (``ring_in_data[1]`` into
``u_ring_node/u_eq_radius/q[1]``), which the ECO had repaired to +0.100 ns in
its own session. Sign-off reads the fast corner at 0.88 times the extracted
capacitance and takes its port reference from the mode's own SDC, and read
it 0.05 ns lower. The hold margin of the flow and the ECO was raised to
0.14 ns (2399b9a). Its capacitance miss is a 476 um net from a flop to one
gate, which the ECO's limits, tightened by a tenth, did not catch against
sign-off's 1.12 capacitance factor; they are now tightened by a sixth.

Full runs (full-4, full-5, full-6)
----------------------------------

full-4 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--record --release"``
on a clean checkout of bb3354f, with the hold margin of 0.14 ns. The flow
and the ECO ran through, and so did the floorplan and clock checks and the
own simulations on the final layout (scan shift 122 checks, four-state
51,387 on the synthesized and 34,622 on the final netlist, controller
538,283 and 538,278, all passed). The sign-off command stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make views`` found no extraction and failed, and the run ended with
exit 2. The release bars now take a run of their own after the recorded
one. ``signoff run --record`` was then run by hand on full-4's layout
(``signoff-6``). Everything passed but ``electrical``::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fec_reader/read_word[55]$_DFF_PN0_/Q 314.5 fF (at most 300)

This is the net that closure-2 had failed on. The ECO matched violators to
the database by the timer's pin names, and the database escapes the brackets
of bus bits, so every violator on a bus bit was skipped without a word. With
the timer's own pin lookup (ac98a44) the ECO's check on full-4's layout
found ``u_fec_reader/read_word[55]`` and ``u_dsp/u_estimator/u_correlator/x1_read[45]``
among its violators. full-5 (a clean checkout of f331d92, the same flow as
full-4) was stopped in detailed routing once this was known, and full-6 was
started on ac98a44.

Up to the routed database full-6 repeats full-4 exactly: its ECO read the
same slacks before its edits (+0.540 / +0.095 ns in the flow mode).

full-6: the signed-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
ac98a44 ran uninterrupted in 114 minutes and exited 0. The sign-off command
ended with::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record

and every own check on the final layout passed in the same run.

======================== ================================================
stage                    figures
======================== ================================================
placement                737 repair buffers; floorplan check all passed,
                         52.1% starting utilization, highest region 54.3%
tree                     540 balance buffers, 274 SRAM nets buffered, 792
                         hold buffers; +0.144 / +0.138 ns
grt                      0 overflow; 23 design and 36 setup buffers, 69
                         resized, 95 hold buffers; -0.056 / +0.141 ns
route                    0 violations
ECO before               +0.540 / +0.095 ns (flow mode, own extraction)
ECO                      30 nets buffered (18 over the tightened limits,
                         12 long SRAM nets), 1 buffer and 1 resize by
                         ``repair_design``, 0 balance buffers upsized, 76
                         hold buffers (97 endpoints under 0.14 ns), 215
                         nets rerouted, 17 antenna diodes in one round
ECO after                +0.540 / +0.140 ns
======================== ================================================

The ECO's hold buffers are for endpoints that detailed routing took below the
0.14 ns that global routing had left, not for the ECO's own edits.

======= ============ ============ ============ ============ ============ ============
mode    setup slow   hold slow    setup typ    hold typ     setup fast   hold fast
======= ============ ============ ============ ============ ============ ============
func    +0.351       +0.353       +2.633       +0.210       +3.313       +0.130
shift   +2.705       +0.353       +4.688       +0.210       +5.784       +0.128
capture +0.351       +0.353       +2.633       +0.210       +3.313       +0.130
======= ============ ============ ============ ============ ============ ============

Other figures of the sign-off run: 43,786 placed cells (37,936 synthesized),
664,774 um2 of cells, 60.3% utilization, die 2,279,953 um2 (goal at most
2,285,000), 0 router and 0 DRC violations, LVS 12 of 12, IR drop 0.145%
(1.74 mV), 80.8 mW, worst clock-pin slew 136 ps at typical, coverage 100% of
lines and branches, mutants 29 of 30 and 18 of 20, gate-level runs 24 of 24.

=================== ================================================================
own check           result in full-6
=================== ================================================================
floorplan           all passed
clocks              insertion 3.018 (dsp), 3.278 (fec), 3.118 (ring) ns in func and
                    capture, 2.715, 2.954, 2.798 ns in shift; skew 0.352, 0.322,
                    0.215 ns in every mode
scan shift          122 checks passed, chains from the test view
four-state          51,387 checks (synthesized), 34,622 (final), all passed
controller          538,283 and 538,278 checks passed
views               18 SDC read-backs and 9 comparisons passed (``views.rst``)
=================== ================================================================

Against ``full-3`` and its ECO (``signoff-5``), setup rose from +0.319 to
+0.351 ns and hold from +0.064 to +0.128 ns.

Release run
~~~~~~~~~~~

``signoff run signoff/demod.toml --release`` ran on full-6's build from a
checkout of 60c6d20, which differs from ac98a44 only by the record
``runs/signoff.csv`` of full-6 and run records. It took 15 minutes and ended
with::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC noted ``the kit's extra rules were not run: this is a release of over
10,000 cells``.
