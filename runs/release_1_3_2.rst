Release 1.3.2 (full-13, full-13b)
=================================

Release 1.3.2 (d069940) changes the equalizer's rounding so that the side
tap of the clean case stays bounded at two taps, keeps the RTL
assertions off until their history lies in ``func`` after test mode, and
adds a third round to the timing ECO for the two routed faults that run
``full-13`` found.

Changes
-------

=========================================== =========================================================== ========
fault                                       change                                                      commit
=========================================== =========================================================== ========
side tap walks on a clean channel, with     ``g`` and ``yr`` rounded half up again; the step            b763f3a
``rnz`` on ``g``, ``yr`` and every step     keeps its sign only while ``|err|`` reaches
                                            ``EQ_RADIUS[15:8]``
three taps drift on a clean channel         the same rule; ``EQ_TAPS`` 3 checked on the RTL against the b763f3a,
                                            three-tap model (``make taps3-sim``)                        edf3f84
assertions fire on the first edge after     every assertion that compares with earlier edges waits for  b763f3a
test mode                                   16 edges of its clock in ``func`` (``rtl/func_history.sv``)
register on a clock trunk net, 190.7 ps at  the ECO lists clock pins over 150 ps at the typical corner  6f911d1,
the typical corner (full-13)                and buffers each beside its pin                             d069940
SRAM address at 0.388 ns at the fast corner SRAM inputs still over their limit after the second round   d069940
(full-13)                                   get a buffer beside the pin in a third round
=========================================== =========================================================== ========

Tests
-----

Each test below fails on the RTL or model of 1a1e2ef and passes on d069940.

================================================== =================================================================
test                                               on 1a1e2ef
================================================== =================================================================
case clean in the ``syncloss`` run (seed 101, 40   0 of 39 codewords match
frames, 30 dB, trapezoid symbols)
``test_clean_channel_keeps_side_tap_small``        side tap reaches 15,644 (limit 2,048)
``test_three_taps_stay_bounded_on_clean_channel``  bit errors in frames 74 to 99 (486 in frame 74), nine frames lost
``make taps3-sim`` (case clean_taps3, RTL at       no codeword matches
``EQ_TAPS`` 3)
part ``test_mode_return`` of the ``config`` run    ``shadow_loads_in_own_slot`` fires 24 ns after ``test_mode``
                                                   falls in round 0
================================================== =================================================================

A sweep with the reference model, by a script that is not kept in the
repository, gave the following. The old rounding walks the side tap of the
clean channel at the reset configuration to about (-1,340, -15,600) in 40
frames on 3 of 14 seeds, with the centre tap turned to about (15,400,
4,900). The new rule keeps every side tap within 1,555 over 340 frames on 21
seeds with two taps and within 1,477 with three, and the channel of the
three-tap case gives no bit error in 340 frames on 21 seeds at two and at
three taps. The surge,
surge_clipped, fade, antiphase and restore cases still deliver every frame
from their clean frame on. Rounding all three terms half up, as release
1.2.1 did, loses surge_clipped from frame 15 on (centre tap stuck near
4,900), so the sign rule of the step stays, limited to a modulus off the
radius by a quarter of it or more.

Trial t-g150-3
--------------

The grade's flow and ECO on b763f3a (``make eco LEVEL=demod_150`` on a clean
clone, 8 threads). The routed database read at sign-off's capacitance spread
starts the ECO at -0.382 ns, against +0.209 ns in full-12. The path runs from
``g_aperture[3].op_cd_sum[6]`` through a ``buf_1`` that drives 0.166 pF
(1.02 ns) and an ``inv_1`` on 0.151 pF (1.28 ns) to ``g_aperture[1].held_2``.
The ECO closes it::

    eco: before      worst slack max -0.382   min 0.036
    eco: routed      worst slack max  0.076   min 0.004
    eco: after       worst slack max  0.075   min 0.140

Run full-13
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of f590ce9, both
flows at 8 threads side by side, from 19:23:21. The flows and ECOs ended at
20:12 (``demod``) and 20:16 (``demod_150``), the grade's with t-g150-3's
figures. The run was stopped at about 20:45 during sign-off, when a kill
meant for a trial's process group took this run's too. The checks that had
ended by then:

* ``demod`` failed ``clocks`` (``x1_read[54]`` of the correlator at 190.69
  ps at the typical corner, limit 150, one pin of 3,659) and ``electrical``
  (``fbuf2/u_mem/A_ADDR[7]`` at 0.3879 ns at the fast corner, limit 0.38).
  Design, size, structure, equiv, placement, antenna, crossings, grid,
  routing, lvs, parasitics, slack, corners, coverage, bench, power, macros,
  exceptions, constrained, sdc, gatesim, ir, rtl and mutants passed.
* ``demod_150`` passed every check that had ended: design, size,
  structure, equiv, placement, crossings, antenna, electrical, parasitics,
  slack, corners, grid, lvs, coverage, bench, routing, macros, gatesim,
  power, clocks, constrained, exceptions, sdc, rtl, mutants and ir.

The clock pin sits on ``clknet_6_8_0_dsp_clk_regs``, a trunk net of 0.14 pF
of wire whose other six loads are leaf buffers. The tree step leaves one
register on some of ``clk_dsp``'s trunk nets (17 at ``demod``, 15 at the grade), and this is
the only one over the limit; the grade's worst were 145.1 and 141.3 ps. The
SRAM address net had been given a ``buf_8`` at its driver in the ECO's
second round, about 540 um from the pin, and no later step read it again.

Run full-13b
------------

The clone of full-13 checked out at d069940, whose only change is
``flow/eco.tcl``. ``make eco`` at each level reran only the ECO (every flow
stage up to date by its hashes), and ``make signoff-level
SIGNOFF_FLAGS=--record`` ran the sign-off command, the own checks and the
views of each level, the grade from 21:21 and ``demod`` from 21:32.

At ``demod`` the ECO buffered the one clock pin in its second round and the
SRAM pin in a third::

    eco: 1 register clock pins over 150 ps at the typical corner
    eco: 1 register clock pins given a buffer
    eco: after       worst slack max 0.202   min 0.141
    eco: 1 SRAM inputs over their slew limit
    eco: final       worst slack max 0.204   min 0.141
    eco: 0 register clock pins over 150 ps at the typical corner

At the grade the ECO found neither, and its final netlist and DEF have the
same SHA-256 as full-13's.

Both levels are signed off::

    SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS demod_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The clone stands outside the project's workplace, so ``lock`` found no
specification to compare with. ``signoff lock`` passes in the repository.

============================== ================================ ================================
figure                         ``demod``, 7.518 ns              ``demod_150``, 6.667 ns
============================== ================================ ================================
setup, func and capture (slow) +0.204 ns                        +0.075 ns
setup, shift (slow)            +2.950 ns                        +1.955 ns
hold (fast)                    +0.141 ns                        +0.117 ns
clock pin slew (typical)       120.1 ps                         145.1 ps
electrical, clocks             28 of 28, 27 of 27               28 of 28, 27 of 27
DRC, LVS, routing, antenna     3 of 3, 12 of 12, 6 of 6, 1 of 1 3 of 3, 12 of 12, 6 of 6, 1 of 1
gate-level runs                24 of 24                         24 of 24
mutants, all and control       100% and 95.0% (96.7% and 95.0%  100% and 95.0% (96.7% and 95.0%
                               by the design's bench alone)     by the design's bench alone)
coverage, lines and branches   100%, 100%                       100%, 100%
faults                         5 of 5                           5 of 5
placed cells, final            45,302                           46,633
cell area                      692,760 um2                      709,951 um2
power                          84.2 mW                          95.4 mW
static IR drop                 0.153%                           0.170%
wire length                    1.917 m                          1.967 m
============================== ================================ ================================

Survivor 107 (the framer's miss count after a marker, control logic)
remains. ``runs/signoff.csv`` comes from this run.

Own checks
----------

The clock check on the run's slow extraction with the 5% derate passed in
every mode at both levels:

================ ============== ============== ============== =============
level            ``clk_dsp``    ``clk_fec``    ``clk_ring``   mode
================ ============== ============== ============== =============
``demod``        3.152, 0.403   3.117, 0.254   2.866, 0.116   func, capture
``demod``        2.861, 0.403   2.827, 0.254   2.522, 0.116   shift
``demod_150``    3.157, 0.354   3.012, 0.213   3.114, 0.191   func, capture
``demod_150``    2.911, 0.354   2.765, 0.213   2.827, 0.191   shift
================ ============== ============== ============== =============

Each cell gives the largest insertion delay and the skew, in ns. At both
levels the STIL capture simulation, the scan, four-state and controller
simulations, the don't-use check of the grade and the floorplan check of
the placed database passed. The floorplan check failed at level ``demod``'s
final layout on the project's cell plan (45,302 cells against 40,000 and its
10%), which ``signoff/pending`` lists, so ``make signoff-level`` ended with
an error there. The views of both levels read back their SDC (18 of 18)
and matched flat timing within 0.025 ns in every mode and corner (9 of 9).

The CI run of f590ce9 (``.ci/run`` with an empty HOME, at the lowest
priority beside full-13) passed in 4,958 s.

Later findings
--------------

Release 1.3.3 (``release_1_3_3.rst``) found two faults of this release.
Three taps still walk until the codewords carry bit errors on other clean
channels (cases clean_a and clean_b), so the three-tap claims above hold
only for the channel of case clean_taps3, and the RTL now accepts two taps
only. The gradient rounded half up freezes every tap on a weak link after a
clipped surge (case weak_surge), and the framer then loses sync for good.
