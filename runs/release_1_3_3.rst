Release 1.3.3 (full-14)
=======================

Release 1.3.3 (0de9d70) accepts two equalizer taps only and keeps the sign
of the equalizer's gradient while the output modulus is below the radius by
a quarter of ``EQ_RADIUS`` or more. Run ``full-14`` lays both levels out
afresh from this RTL and signs them off.

Changes
-------

=============================================== ============================================================ ========
fault                                           change                                                       commit
=============================================== ============================================================ ========
with three taps the first and last taps walk    ``EQ_TAPS`` other than 2 stops elaboration; the model        87d2451
in quadrature on some clean channels until the  refuses any other count
codewords carry bit errors
after a clipped surge on a weak link every      ``g = sat(rnz(z * err, 12), 10)`` while                      5b1ddb8
gradient rounds to 0, the taps freeze and the   ``err >= EQ_RADIUS[15:8]``; flop ``low_grad`` beside
framer loses sync for good                      ``far_grad``
=============================================== ============================================================ ========

The second fault came out of the tests for the first. The weak link of the
three-tap report (gains 1, amplitude 11, 30 dB, trapezoid symbols centred
0.1067 sample after an even sample, 250 for 20,000 samples from frame 8)
was run at two taps with five noise seeds in the model of d069940. Seed 85
loses sync at frame 15 and delivers nothing after frame 14. After the surge
its centre tap is left at (4,293, 473), ``z`` is about (-6, -6) on the
chosen samples, and ``err`` is at most 256 with the reset radius, so
``rnd(z * err, 12)`` is 0 on all 32,664 chosen samples to the end of the
run. Release 1.3.1's model, which kept the sign of ``g`` everywhere,
delivers every frame of the same input. Release 1.3.2 had rounded ``g``
half up to stop the side tap's walk on a clean channel, and case
surge_clipped did not reach this state.

Three rules were tried in the model (scripts not kept in the repository).
The side tap is the largest component of tap 0 over 200 frames of clean_a's
channel (seed 104), the weak link runs seeds 81 to 100 for 30 frames.

============================================== ============ ============ ======================
rule for ``g``                                 clean_a side clean_b side weak link, seeds kept
============================================== ============ ============ ======================
rounded half up (release 1.3.2)                8,307        5,010        19 of 20 (seed 85 lost)
``rnz`` while ``|err| >= EQ_RADIUS[15:8]``     11,158       6,543        20 of 20
``rnz`` while ``err >= EQ_RADIUS[15:7]``       10,528       4,998        6 of 6 run
``rnz`` while ``err >= EQ_RADIUS[15:8]``       8,560        5,584        20 of 20
============================================== ============ ============ ======================

The last rule is the one taken. It keeps every frame of the weak link, with
bit errors only in the frames of the surge and up to three frames after it,
and leaves the clean channels much as before. None of the rules gave a bit
error on the clean channels. Over 100 frames (seeds 81 to 84) the weak link
saturates the centre tap, with the side tap about half of it, and gives no
bit error outside the surge.

Tests
-----

Each test below fails on the RTL or model of d069940 and passes on 0de9d70.

=================================================== ==================================================================
test                                                on d069940
=================================================== ==================================================================
``make taps-check`` (``scripts/check_taps.sh``)     ``EQ_TAPS`` 3 elaborates
bench test ``weak_surge`` (``make channel-sim``)    ``LOSS_COUNT`` 1, 1 of 14 codewords matches, none from frame 18 on
``test_equalizer_accepts_two_taps_only``            the model accepts every length
``test_weak_link_keeps_lock_through_clipped_surge`` seed 85 returns to SEARCH
=================================================== ==================================================================

Bench test ``clean_channels`` (cases clean_a and clean_b, 60 frames each)
and ``test_two_taps_stay_bounded_on_clean_channels`` hold the two clean
channels on which three taps walked. They pass at both commits. The side tap
reaches 7,396 on clean_a and 5,555 on clean_b in 60 frames (d069940's model:
7,073 and 2,097). Every vector case was generated again, and only the
codewords changed. The fixed-point study was re-run (``doc/fixed_point.rst``).

The length check alone (87d2451) left the synthesized netlists of both
levels the same as d069940's apart from source-line attributes. A first
clone at that commit was stopped in its flows when the gradient fault was
found, since the new rule changes the logic.

Run full-14
-----------

A clean clone of 5b1ddb8 ran ``make eco`` for both levels side by side at 8
threads, from 00:15 to 01:23 (``demod_150``) and 01:31 (``demod``). The clone
was then brought to 0de9d70, whose later commits change tests, vectors,
documents and the Makefile's export of ``FLOW_HOME`` but no flow input, and
``make eco`` found every stage up to date. ``make signoff-level
SIGNOFF_FLAGS=--record`` then ran the sign-off command, own checks and views
of each level.

The ECO figures::

    demod       eco: before  worst slack max -0.085   min 0.064
                eco: after   worst slack max  0.236   min 0.140   (3 clock pins buffered)
                eco: final   worst slack max  0.236   min 0.140   (2 SRAM inputs in a third round)
    demod_150   eco: before  worst slack max  0.045   min 0.040
                eco: after   worst slack max  0.160   min 0.138

Both levels are signed off::

    SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS demod_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The clone stands outside the project's workplace, so ``lock`` found no
specification to compare with. ``signoff lock`` passes in the repository.

At level ``demod`` a second ``make signoff-level`` was started by mistake
beside the first. Its sign-off command stopped at once on the first one's
output folder, but its own checks ran beside the first one's in the same
folders. It was stopped, the first run's own simulations were stopped too,
and the floorplan, don't-use and final simulations of ``demod`` were run
again alone. The figures below are from those.

============================== ================================ ================================
figure                         ``demod``, 7.518 ns              ``demod_150``, 6.667 ns
============================== ================================ ================================
setup, func and capture (slow) +0.236 ns                        +0.160 ns
setup, shift (slow)            +3.069 ns                        +1.834 ns
hold                           +0.140 ns                        +0.138 ns
clock pin slew (typical)       139.4 ps                         147.7 ps
electrical, clocks             28 of 28, 27 of 27               28 of 28, 27 of 27
DRC, LVS, routing, antenna     3 of 3, 12 of 12, 6 of 6, 1 of 1 3 of 3, 12 of 12, 6 of 6, 1 of 1
gate-level runs                24 of 24                         24 of 24
mutants, all and control       100% and 95.0% (96.7% and 95.0%  100% and 95.0% (96.7% and 95.0%
                               by the design's bench alone)     by the design's bench alone)
coverage, lines and branches   100%, 100%                       100%, 100%
faults                         5 of 5                           5 of 5
synthesized cells              39,263                           39,263
placed cells, final            45,108                           46,387
cell area                      694,226 um2                      710,131 um2
power                          84.7 mW                          96.4 mW
static IR drop                 0.131%                           0.210%
wire length                    1.916 m                          1.958 m
============================== ================================ ================================

``runs/signoff.csv`` comes from this run.

Own checks
----------

The clock check on the run's slow extraction with the 5% derate passed in
every mode at both levels:

================ ============== ============== ============== =============
level            ``clk_dsp``    ``clk_fec``    ``clk_ring``   mode
================ ============== ============== ============== =============
``demod``        3.081, 0.374   3.194, 0.244   3.036, 0.320   func, capture
``demod``        2.826, 0.374   2.904, 0.244   2.762, 0.320   shift
``demod_150``    3.101, 0.346   2.907, 0.162   2.810, 0.174   func, capture
``demod_150``    2.799, 0.346   2.600, 0.162   2.477, 0.174   shift
================ ============== ============== ============== =============

Each cell gives the largest insertion delay and the skew, in ns. At both
levels the STIL capture simulation, the scan, four-state and controller
simulations, the don't-use check and the floorplan check of the placed
database passed. The floorplan check failed at level ``demod``'s final
layout on the project's cell plan (45,108 cells against 40,000 and its
10%), which ``signoff/pending`` lists, so ``make signoff-level`` ended with
an error there. The views of both levels read back their SDC (18 of 18)
and matched flat timing within 0.025 ns in every mode and corner (9 of 9).

The CI run of 0de9d70 (``.ci/run`` with an empty HOME, at the lowest
priority beside full-14) passed in 3,038 s.
