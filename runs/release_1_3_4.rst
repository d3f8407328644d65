Release 1.3.4 (full-16b)
========================

Release 1.3.4 lets the equalizer's side tap leak. In each update the side
tap's product ``g * conj(yr)`` loses ``rnd(acc, 11)`` of its accumulator,
read four cycles before the update is added, ahead of the step's rounding.
The centre tap and the sign rules of the gradient and the step are those of
release 1.3.3. Run ``full-16b`` lays both levels out afresh from this RTL and
signs them off.

Fault and cause
---------------

On the channel of case clean_b (four apertures, amplitude 56, 25 dB,
trapezoid symbols centred 0.2219 sample after an even sample) run for 1,300
frames with noise seed 7, release 1.3.3's model walks the side tap to
(7,492, 12,733) against a centre tap of (-17,725, -1,769), and 54 codewords
from frame 832 on carry 7 to 86 bit errors. The gradient's sign rule turns
gradients that round to 0 into 1 or -1 on the quarter of the chosen samples
whose modulus lies a quarter of the radius or more below it.

The sign rule is not the only cause. Other rules were run in the model
(scripts not kept in the repository) on the channels of clean_a and clean_b
and on the weak link of case weak_surge with seeds 81 to 100 (30 frames; a
seed is kept when it holds lock and has no bit error outside frames 8 to
14). Unless a seed is named, clean_a ran seeds 2, 7, 11 and
104 and clean_b seeds 2, 4, 7 and 11, each for 1,300 frames; the leak's runs
of seeds 2 and 104 of clean_a and 2 and 7 of clean_b went to 3,000 frames.
The side tap is the largest component of tap 0 at the frame starts:

============================================= ========================================================== ====================================================== =====================
rule                                          clean_a: side tap, bit errors                              clean_b: side tap, bit errors                          weak link, seeds kept
============================================= ========================================================== ====================================================== =====================
release 1.3.3 (sign rule below the radius)    8,586 to 8,638 (seeds 2, 7, 104), none                     13,752 (seed 7), from frame 832                        18 of 20
``g`` rounded half up (release 1.3.2)         7,819 to 10,720 (seeds 2, 7, 104), from frames 370 and 667 not run                                                seed 85 lost [#]_
sign rule only below half the radius          10,359 to 10,803, from frames 96 to 667                    4,649 to 6,063 (15 seeds), none                        17 of 20
no sign rule or ``rnz`` step on the side tap  3,937 to 12,958, from frames 230 and 241                   10,267 to 11,241, none                                 20 of 20
no sign rule on the side tap's gradient       7,819 to 10,422, none                                      4,786 to 5,755, none                                   20 of 20
receiver without rounding (floating point)    1,550 and 1,784 (seeds 7 and 2), none                      1,259 (seed 7), none                                   not run
side tap leak ``rnd(acc, 11)`` (this release) 3,172 to 3,235 (seeds 1, 2, 3, 5, 7, 11, 104), none        2,153 to 3,052 (seeds 1, 2, 3, 4, 5, 7, 11, 103), none 20 of 20
============================================= ========================================================== ====================================================== =====================

.. [#] From release 1.3.3's record (``runs/release_1_3_3.rst``).

With every rounding rule tried, the side tap of some draw walks past 10,000
over 1,300 frames, while the receiver without rounding keeps it below
1,800. The walk comes from the rounding of the update, and it needs a force
that pulls the side tap back. A leak proportional to the tap, ahead of the
step's rounding, is that force: it shrinks the side tap by about
``2**-(11 + EQ_MU)`` of itself per update. Truncated leaks of ``acc >> 8``
to ``acc >> 12`` in the product and a fixed leak of one accumulator step
were also run. At 5 dB and the reset step on the fixed-point study's
workload channel, ``acc >> 10`` made 4 times and ``acc >> 8`` 39 times the
errors of release 1.3.3 (104 and 1,025 against 26 over four seeds), the
fixed step 180 times (4,797), and ``acc >> 12`` let clean_b's side tap
reach 9,623. ``rnd(acc, 11)`` made 62 there and held the side tap near
3,200.

Changes
-------

============================================ =============================================================== ========
fault                                        change                                                          commit
============================================ =============================================================== ========
the rounded updates walk the side tap on     the side tap's update product loses ``rnd(acc, 11)`` before     b1ad04e
long clean channels until codewords carry    the step's rounding; RTL, ``lms_loop`` assertions, model,
bit errors                                   float receiver and specification
the leak's rounding and third operand in     the leak is registered from the accumulator and added to the    e6f1107
the step path leave the side tap's step at   products that the step subtracts, four cycles before the
-0.731 ns at level ``demod_150``             update is added
============================================ =============================================================== ========

Run ``full-16``, a ``make signoff`` from a clean clone of b1ad04e, was
stopped at level ``demod_150``'s global route. After the tree the
side tap's ``step_i`` and ``step_q`` stood at -0.720 ns, repair brought them
to -0.334 ns, and global route read -0.731 ns on 235 endpoints, all on the
path from the accumulator through the leak's rounding and the third operand
of the step's subtraction. With the leak registered (e6f1107) the same stage
of ``full-16b`` reads +0.003 ns after the tree, with ``grad_held_q`` as the
worst endpoint, and level ``demod`` +0.581 ns.

Tests
-----

Each test below fails on 2c890b0 and passes on e6f1107.

===================================================== =========================================================
test                                                  on 2c890b0
===================================================== =========================================================
``test_two_taps_stay_bounded_on_long_clean_channels`` side tap 13,752 (clean_b, seed 7) and 8,638 (clean_a,
(new, 1,300 frames, side tap below 4,096, no bit      seed 2); the first has 54 codewords with bit errors from
error from frame 1 on)                                frame 832 on
``test_two_taps_stay_bounded_on_clean_channels``      side tap 7,396 (clean_a) and 5,555 (clean_b)
(bound now 4,096)
bench tests ``clean_channels`` and ``weak_surge``     with the new vector cases, 2 of 60 and 5 of 30 received
(``make channel-sim``)                                codewords match, BENCH FAIL for both
===================================================== =========================================================

The model tests (74) pass in 9 minutes on e6f1107. On the RTL the bench
tests ``clean_channels`` (59 of 59 codewords for each case) and
``weak_surge`` (29 of 29) and the sign-off command's ``bench`` check (12
runs, with the ``lms_loop`` assertions compiled in) pass. Every vector case
was generated again, and only ``codewords.hex`` changed. The long clean
channels run in the model only, because their sample files would hold
over 5 million lines each.

Run full-16b
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of e6f1107 that
had no ``build`` folder, from 15:39 to 18:50 (3 hours 11 minutes, beside the
fixed-point study and a CI run at low priority). The ECO figures::

    demod       eco: before  worst slack max -0.035   min 0.108
                eco: after   worst slack max  0.138   min 0.140   (1 clock pin buffered)
    demod_150   eco: before  worst slack max -0.059   min -0.025
                eco: after   worst slack max  0.153   min 0.139

Both levels are signed off::

    SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS demod_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``record`` is N/A because ``--record`` wrote the figures to
``runs/signoff.csv``, which comes from this run. The clone stands outside
the project's workplace, so ``lock`` found no specification to compare
with. ``signoff lock`` passes in the repository.

============================== ================================ ================================
figure                         ``demod``, 7.518 ns              ``demod_150``, 6.667 ns
============================== ================================ ================================
setup, func and capture (slow) +0.138 ns                        +0.153 ns
setup, shift (slow)            +2.776 ns                        +2.069 ns
hold                           +0.140 ns                        +0.123 ns
clock pin slew (typical)       148.5 ps                         144.9 ps
electrical, clocks             28 of 28, 27 of 27               28 of 28, 27 of 27
DRC, LVS, routing, antenna     3 of 3, 12 of 12, 6 of 6, 1 of 1 3 of 3, 12 of 12, 6 of 6, 1 of 1
gate-level runs                24 of 24                         24 of 24
mutants, all and control       100% and 95.0% (96.7% and 95.0%  100% and 95.0% (96.7% and 95.0%
                               by the design's bench alone)     by the design's bench alone)
coverage, lines and branches   100%, 100%                       100%, 100%
faults                         5 of 5                           5 of 5
synthesized cells              39,669                           39,669
placed cells, final            45,707                           46,668
cell area                      701,035 um2                      711,437 um2
power                          85.6 mW                          95.8 mW
static IR drop                 0.179%                           0.169%
wire length                    1.953 m                          1.975 m
============================== ================================ ================================

Against release 1.3.3 (full-14) the synthesized netlist has 406 cells more,
setup at ``demod`` is 0.098 ns lower and at ``demod_150`` 0.007 ns lower, and
the grade's hold is 0.015 ns lower. Survivor 107 remains. The final
netlists' MD5 sums are 926b7dc458ecb4b8f129853003ccbc98 (``demod``) and
51700fdfaf48bd9517b6cef36c53621b (``demod_150``).

Own checks
----------

The clock check on the run's slow extraction with the 5% derate passed in
every mode at both levels:

================ ============== ============== ============== =============
level            ``clk_dsp``    ``clk_fec``    ``clk_ring``   mode
================ ============== ============== ============== =============
``demod``        3.170, 0.422   3.278, 0.183   3.104, 0.368   func, capture
``demod``        2.859, 0.422   2.959, 0.183   2.831, 0.368   shift
``demod_150``    3.139, 0.437   3.088, 0.236   3.144, 0.315   func, capture
``demod_150``    2.850, 0.437   2.792, 0.236   2.785, 0.315   shift
================ ============== ============== ============== =============

Each cell gives the largest insertion delay and the skew, in ns. At both
levels the STIL capture simulation (its four bad procedures failing as
they must), the scan, four-state and controller simulations, the don't-use
check and the floorplan check of the placed database passed. The floorplan
check failed at level ``demod``'s final layout on the project's cell plan
(45,707 cells against 40,000 and its 10%), which ``signoff/pending`` lists,
so ``make signoff`` ended with an error after every part had run. Its
summary::

    FAIL placed cells within 10% of cell plan 45707 against the project's plan of 40000
    signoff: check-layout-floorplan of level demod failed
    SIGNOFF PASS demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS demod_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The views of both levels read back their SDC (18 of 18) and matched flat
timing within 0.025 ns in every mode and corner (9 of 9). Both levels start
at 53.2% utilization in the frozen outline. The count of delay cells that
the ECO's ``repair_design`` used as fanout buffers at ``demod`` was not
taken; the final netlist there holds 1,073 ``dlygate4sd3_1`` in all, which
that level allows.

The CI run of e6f1107 (``.ci/run`` with an empty HOME and the machine's
``PATH``, ``PDK_ROOT`` and ``FLOW_HOME``, at the lowest priority beside
full-16b) passed in 4,603 s. A first try with ``PDK_ROOT`` cleared stopped at
synthesis, because the flow's configuration finds the SRAM views through
it. The pictures are ``release_1_3_4_demod.png`` and
``release_1_3_4_150.png``.
