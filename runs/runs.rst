Runs
====

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, in func unless
noted, in ns. Placement runs use ideal clocks, later runs propagated clocks.
Area is the standard cells' area without fill (the SRAMs add 670,405 um2).
Records: place_product_stage.rst and scan_chains.rst (place-5, place-6),
clock_tree.rst (cts-1), route.rst (grt-1, route-1), signoff_base.rst
(signoff-1), flow_mode.rst (place-7, cts-2, cts-3; eco-1 is in full_pass.rst) and full_pass.rst
(full-1, signoff-2), closure.rst (closure-1, closure-2, full-4 to full-6, signoff-6), release_1_0_1.rst
(full-7), stil_sim.rst and reset_at_zero.rst (own checks of release 1.0.1), views.rst
(views-1 and the comparison of the views with flat timing), test_view.rst
(the STIL test view), exceptions.rst (endpoints under each exception) and
aperture_off.rst (apoff-1 to apoff-3, the ECO of release 1.1) and
release_1_1.rst (full-8, release 1.1), grade_150.rst (g150-p1 to g150-3, level
``demod_150`` at 6.667 ns), release_1_2.rst (full-9, release 1.2) and
release_1_2_1.rst (full-10, release 1.2.1), repairs.rst (t-demod-1,
t-g150-1, t-g150-2, full-11a to full-11d), release_1_3.rst (full-11e,
release 1.3), layout_repair.rst (t-eco-1, t-eco-2), release_1_3_1.rst
(full-12, release 1.3.1), release_1_3_2.rst (t-g150-3, full-13, full-13b,
release 1.3.2), release_1_3_3.rst (full-14, release 1.3.3),
clean_signoff.rst (full-15, ``make signoff`` from a clean checkout) and
release_1_3_4.rst (full-16, full-16b, release 1.3.4).
Runs up to signoff-1 are on RTL commit 72d9108
(place-1 on 62052cc), place-7 to eco-1 on the RTL of 9603e1e, and full-1 on
the RTL of 92eb614, full-3 on the frozen RTL of 6aae0a5 (equalizer step
3), all with ``EQ_TAPS`` 2 and ``NUM_CORES=8`` (eco-1
with 4).

========= ============================== ======= ======= ============ ======== === =============
run       stage reached                  WNS     TNS     hold         overflow DRC cell area um2
========= ============================== ======= ======= ============ ======== === =============
place-1   detailed placement, no chains  -0.658  -13.94  not read     n/a      n/a not read
place-5   detailed placement, no chains  -0.099  -0.112  -0.382 ideal n/a      n/a 573,800
place-6   detailed placement, ten chains -0.331  -0.894  -0.354 ideal n/a      n/a 574,844
cts-1     clock tree and repair          -0.046  -0.046  +0.070       n/a      n/a 626,198
grt-1     global route, repair, antennas -2.754  -6.811  -0.006       0        n/a not read
route-1   detailed route, fill, GDS      -16.112 -45.193 -2.844       0        0   not read
signoff-1 sign-off of route-1, cut short -18.605 n/a     -0.344       0        n/a not read
place-7   detailed placement, flow mode  +0.158  0.000   -0.337 ideal n/a      n/a not read
cts-3     clock tree, leaf balance, func +0.017  0.000   +0.070       n/a      n/a not read
eco-1     ECO on cts-3 routed, flow mode +0.607  0.000   +0.050       0        n/a not read
full-1    make signoff, clean checkout   -0.068  -0.1    +0.023       0        0   not read
signoff-2 sign-off of full-1 after ECO   +0.142  0.000   +0.033       0        0   637,195
full-2    make signoff, stopped in DRC   n/a     n/a     n/a          0        n/a not read
full-3    make signoff, grt (step 3)     +0.002  0.000   +0.050       0        0   not read
signoff-4 full-3, ECO round 2, no DRC    n/a     n/a     -0.002       0        n/a not read
signoff-5 full-3, ECO round 3            +0.319  0.000   +0.064       0        0   653,431
closure-1 make eco, repair at the cause  +0.442  0.000   +0.094       0        n/a 664,610
closure-2 make eco, sink groups          +0.416  0.000   +0.050       0        n/a 659,150
full-4    make signoff, command stopped  +0.540  0.000   +0.095       0        0   not read
signoff-6 full-4 by hand, electrical     +0.353  0.000   +0.128       0        0   664,710
full-5    make signoff, stopped in route n/a     n/a     n/a          0        n/a not read
full-6    make signoff, SIGNOFF PASS     +0.351  0.000   +0.128       0        0   664,774
full-7    make signoff, release 1.0.1    +0.351  0.000   +0.128       0        0   664,774
apoff-1   ECO cones copied, stopped      n/a     n/a     n/a          n/a      n/a not read
apoff-2   ECO routed, two faults         n/a     n/a     n/a          n/a      0   not read
apoff-3   ECO, SIGNOFF PASS (1.1)        +0.171  0.000   +0.131       n/a      0   666,416
full-8    make signoff, release 1.1      +0.171  0.000   +0.131       n/a      0   666,416
g150-p1   150 MHz grade, placement       -0.196  -1.680  not read     n/a      n/a not read
g150-p2   inputs at the pins, sd1 hold   -0.449  -3.420  not read     n/a      n/a not read
g150-1    150 MHz grade, ECO, sign-off   +0.013  0.000   +0.100       0        0   686,734
g150-2    operand registers kept         -0.433  n/a     n/a          0        n/a not read
g150-3    rebuild of g150-1, clean       +0.013  0.000   +0.100       0        0   686,734
full-9    make signoff, release 1.2      +0.013  0.000   +0.100       0        0   686,734
full-10   make signoff, release 1.2.1    +0.013  0.000   +0.100       0        0   686,734
t-g150-1  grade, global route            -0.564  n/a     +0.140       not read n/a not read
t-demod-1 sign-off slack after the ECO   -0.283  -1.073  +0.134       not read n/a not read
t-g150-2  grade, stopped in global route n/a     n/a     n/a          n/a      n/a n/a
full-11a  grade, global route, stopped   -0.719  n/a     +0.140       not read n/a not read
full-11b  grade, routed, stopped         -0.002  n/a     not read     not read n/a not read
full-11c  grade, global route, stopped   -0.854  -10.4   +0.140       not read n/a not read
full-11d  sign-off, stopped              passed  0.000   passed       not read n/a not read
full-11e  make signoff, demod, stopped   -0.005  -0.005  +0.124       not read n/a 692,019
full-11e  make signoff, grade, stopped   +0.255  0.000   +0.112       not read n/a 708,380
t-eco-1   ECO on full-11e, demod         +0.276  0.000   +0.140       n/a      n/a not read
t-eco-1   ECO on full-11e, grade         +0.256  0.000   +0.132       n/a      n/a not read
t-eco-2   ECO on full-11e, demod         +0.276  0.000   +0.140       n/a      n/a not read
t-eco-2   ECO on full-11e, grade         +0.256  0.000   +0.131       n/a      n/a not read
full-12   make signoff, 1.3.1, demod     +0.276  0.000   +0.140       n/a      0   693,671
full-12   make signoff, 1.3.1, grade     +0.256  0.000   +0.131       n/a      0   709,967
t-g150-3  grade, ECO on b763f3a          +0.075  n/a     +0.140       n/a      n/a not read
full-13   make signoff, demod, stopped   passed  0.000   passed       n/a      n/a not read
full-13   make signoff, grade, stopped   passed  0.000   passed       n/a      n/a not read
full-13b  ECO and sign-off, 1.3.2, demod +0.204  0.000   +0.141       n/a      0   692,760
full-13b  ECO and sign-off, 1.3.2, grade +0.075  0.000   +0.117       n/a      0   709,951
full-14   flows, ECO, sign-off, demod    +0.236  0.000   +0.140       n/a      0   694,226
full-14   flows, ECO, sign-off, grade    +0.160  0.000   +0.138       n/a      0   710,131
full-15   make signoff, clean, demod     +0.236  0.000   +0.140       n/a      0   694,226
full-15   make signoff, clean, grade     +0.160  0.000   +0.138       n/a      0   710,131
full-16   grade, global route, stopped   -0.731  -77.0   not read     not read n/a not read
full-16b  make signoff, 1.3.4, demod     +0.138  0.000   +0.140       n/a      0   701,035
full-16b  make signoff, 1.3.4, grade     +0.153  0.000   +0.123       n/a      0   711,437
========= ============================== ======= ======= ============ ======== === =============

WNS and TNS are those of ``clk_dsp``, or from place-7 on the worst of the
flow mode (functional and shift paths together) at the stage reached, and
for signoff-2, the closure runs, signoff-6, full-6, full-7, apoff-3 and full-8 the worst of every mode at the slow corner with the worst hold
of all corners (fast, func). full-1's figures are those of global routing.
Up to signoff-1, ``clk_fec`` is +1.452 at place-6,
+1.105 at cts-1, -1.267 at grt-1 and -17.136 at route-1 (extracted), and ``clk_ring`` keeps over 14 ns
throughout. Hold in shift after the tree is -0.164 (``scan_clk``), which the
flow does not repair; the ECO stage does.

full-4's figures are those of its ECO before the edits, in the flow mode.
The apoff runs start from full-7's layout, apoff-3's figures are sign-off's, and its
overflow is n/a because the incremental global route reports none. full-8 ran on
4aeb17a from a clean clone, rebuilt full-7's layout and apoff-3's exactly, and its
figures are those of the ECO's layout.
full-4 to full-7 ran with hold margin 0.14 ns, full-6 on commit ac98a44 and full-7 on 5ede6a2, with the
same flow and the same layout.

The g150 runs are at 6.667 ns in ``func``: g150-p1 and g150-p2 with ideal
clocks at placement, g150-2 from the routed database before its ECO in the
flow's extraction, and g150-1 and g150-3 sign-off's worst of every mode
with the worst hold (fast, func). g150-1's sign-off ran on its own build;
g150-3 rebuilt it in an empty work folder with the same netlist and DEF.

full-9 ran on c7f4935 from a clean clone: one ``make signoff
SIGNOFF_FLAGS=--record`` of all three levels in 3 hours 35 minutes, exit 0.
It rebuilt full-8's layouts of releases 1.0 and 1.1 and g150-3's layout of
the grade byte for byte, and its figures are those of the grade's layout
(sign-off's worst of every mode, hold at fast in func). ``demod`` and
``demod_aperture_off`` passed and ``demod_150`` is open on the pending
bench items (release_1_2.rst).

full-10 ran on 03b8ed4 from a clean clone, the same target, in 3 hours 6
minutes, exit 0. It rebuilt full-9's ten final netlists and DEFs byte for
byte, and ``demod``, ``demod_aperture_off`` and ``demod_150`` passed, the
grade on the corrected bench (release_1_2_1.rst).

The runs of release 1.3 (repairs.rst and release_1_3.rst) are on one RTL
for both levels. t-demod-1's figures are sign-off's ``slack`` at the slow
corner in func, t-g150-1's, full-11a's and full-11c's those of the grade's
global route after repair and hold buffers, full-11b's the grade's routed
database in the flow's extraction, and full-11d's sign-off's verdicts on
both levels. full-11e ran on 0995c6d from a clean clone, and its rows are
sign-off's worst of every mode with the worst hold. It was stopped before
its DRC had ended. t-eco-1 and t-eco-2 ran the changed timing ECO on copies
of full-11e's routed databases, and their rows are sign-off's ``slack``.
full-12 ran on 1a1e2ef from a clean clone, rebuilt full-11e's netlists
before the ECO byte for byte, and its rows are sign-off's worst of every
mode with the worst hold.

full-15 ran ``make signoff`` on 33837b0 from a clean clone without a
``build`` folder, in 2 hours 44 minutes. Both levels signed off with the
``record`` check passing, and every figure equals full-14's. The target
exits with an error only because level ``demod`` misses the project's cell
plan (clean_signoff.rst).

full-16 ran ``make signoff`` on b1ad04e from a clean clone and was stopped
at level ``demod_150``'s global route, whose row is the flow's repair
table there: the side tap's leak in the step path missed by 0.731 ns.
full-16b ran ``make signoff SIGNOFF_FLAGS=--record`` on e6f1107 from a clean
clone, with the leak registered, and its rows are sign-off's worst of every
mode with the worst hold (release_1_3_4.rst).
