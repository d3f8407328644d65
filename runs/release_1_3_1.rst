Release 1.3.1 (full-12)
=======================

Release 1.3.1 (1a1e2ef) is release 1.3's RTL with the layout faults of
run ``full-11e`` repaired in the timing ECO, the ``config`` run's scan part
made to hold on scan netlists, and the vector case surge_slow, which
catches survivor 29. The causes and the trial ECOs are in
``runs/layout_repair.rst``.

Changes
-------

========================================= ============================================================= ========
fault in full-11e                         change                                                        commit
========================================= ============================================================= ========
-0.005 ns at ``demod`` (``y1_read`` to    the ECO reads each corner's extraction at sign-off's          1a1e2ef
``op_cd_sum``)                            capacitance spread, and repairs setup to 0.05 ns
SRAM data inputs at 0.833 ns (``fbuf1``)  ``repair_design`` in the ECO gets no ``buf_1`` or ``buf_2``;     1a1e2ef
and 0.617 ns (``ybank1``)                 a second round repairs on the extraction of the first
                                          round's wires
``clk_fec`` open at the grade             the tree's non-default rules come off before the ECO routes;  1a1e2ef
                                          the ECO extracts in a session of its own
``config`` fails on both final netlists   only ``scan_in[9]`` is high in shift; ``scan_out`` 0x200 and  93b6b2e,
                                          ring outputs FF where the chains are stitched, 0 and the      6d00b2a
                                          held byte where they are not
survivor 29 (step mask bit 12 at 1)       case surge_slow at ``EQ_MU`` 14 in the ``syncloss`` run       93b6b2e
========================================= ============================================================= ========

Release run (full-12)
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 1a1e2ef, both
flows at 8 threads side by side, started at 13:35:01. The flows rebuilt
full-11e's final netlists of both levels before the ECO byte for byte
(``6_final.v`` of the base variant), so the tree, global-route and routed
figures are full-11e's. The ECOs ended at 14:33 with the figures of
t-eco-2, and both sign-off runs at 15:38. The CI run of eb24ef6 (``.ci/run``
with an empty HOME, at the lowest priority beside this run) passed in 3,460
s.

Both levels are signed off::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS demod_150: 30 passed; not applicable: frozen, rebuilt, levels, record

============================== ================================ ================================
figure                         ``demod``, 7.518 ns              ``demod_150``, 6.667 ns
============================== ================================ ================================
setup, func and capture (slow) +0.276 ns                        +0.256 ns
setup, shift (slow)            +0.423 ns                        +2.097 ns
hold (fast)                    +0.140 ns                        +0.131 ns
electrical                     28 of 28                         28 of 28
DRC, LVS, routing, antenna     3 of 3, 12 of 12, 6 of 6, 1 of 1 3 of 3, 12 of 12, 6 of 6, 1 of 1
gate-level runs                24 of 24                         24 of 24
mutants, all and control       100% and 95.0% (96.7% and 95.0%  100% and 95.0%
                               by the design's bench alone)
coverage, lines and branches   100%, 100%                       100%, 100%
placed cells, final            45,244                           46,452
cell area                      693,671 um2                      709,967 um2
power                          85.1 mW                          96.6 mW
static IR drop                 0.148%                           0.197%
wire length                    1.913 m                          1.956 m
============================== ================================ ================================

Survivor 29 is caught by ``test=syncloss``. Survivor 107 (the framer's miss
count after a marker, control logic) remains. The 0.423 ns of shift setup
at level ``demod`` is the recovery of ``rst_dsp_n`` at
``u_status_dsp/req`` under the 7.518 ns bound on reset inputs. The ECO's
``repair_design``, with ``buf_1`` and ``buf_2`` barred, split two fanouts
on that reset tree with ``dlygate4sd3_1`` (``fanout10988``, 1.03 ns, and
``fanout11041``, 1.39 ns). Level ``demod`` allows the cell, so the run
passes, but the ECO should keep delay cells out of that repair too.

Own checks
----------

The clock check on the run's slow extraction with the 5% derate passed in
every mode at both levels:

================ ============== ============== ============== =============
level            ``clk_dsp``    ``clk_fec``    ``clk_ring``   mode
================ ============== ============== ============== =============
``demod``        3.103, 0.354   3.154, 0.144   2.917, 0.093   func, capture
``demod``        2.778, 0.354   2.871, 0.144   2.606, 0.093   shift
``demod_150``    3.118, 0.358   3.208, 0.246   3.022, 0.098   func, capture
``demod_150``    2.827, 0.358   2.956, 0.246   2.666, 0.098   shift
================ ============== ============== ============== =============

Each cell gives the largest insertion delay and the skew, in ns. The STIL
capture simulation, the scan, four-state and controller simulations, the
don't-use check and the floorplan check of both placed databases passed at
both levels. The views of both levels read back their SDC and
matched flat timing within 0.025 ns in every mode and corner. The
floorplan check failed at level ``demod``'s final layout on the project's
cell plan (45,244 cells against 40,000 and its 10%), which
``signoff/pending`` lists, so ``make signoff`` ended at 15:50 with exit 2.
The repaired netlist starts at 53.1% utilization in the frozen outline.
