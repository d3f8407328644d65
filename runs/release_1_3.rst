Release 1.3 (full-11)
=====================

Release 1.3 (b5e2ff4) repairs six faults of release 1.2.1's RTL and the
don't-use list of the grade's timing ECO, and lays out both levels afresh
from one RTL tree, in which release 1.1's ``AP_OFF`` patches are merged
(cc38e25). The trial flows and the stopped release runs that shaped the last
changes are in ``runs/repairs.rst``.

Faults and tests
----------------

Each test below fails on cc38e25 and passes on b5e2ff4. The bench keeps its
12 runs, the sign-off command's limit, so the new tests are parts of
existing runs.

======================================== ================================================= ==============================================================
fault                                    mend                                              test, and what it gave on cc38e25
======================================== ================================================= ==============================================================
estimator weights collapse to 0          ``rnz`` on the correlator's ``y`` operand, a      ``gaps`` run, streams fade, antiphase and restore. The model
                                         window with every correlation 0 gives no update,  of cc38e25 delivered no codeword from frame 12 of fade, none
                                         small correlations scaled up to full targets      at all of antiphase and none from frame 10 of restore, with
                                                                                           the weights at (0, 0) or (0, -1); the RTL of cc38e25 matched
                                                                                           none of the expected codewords
equalizer gain stuck after a surge       ``rnz`` on the gradient, the update operand and   ``syncloss`` run, streams surge and surge_clipped. The model of
                                         the step, so every nonzero gradient moves a tap   cc38e25 left the centre tap near 4,900 and delivered frames 18
                                                                                           to 20 with 87, 28 and 4 bit errors (surge) or not at all
                                                                                           (surge_clipped)
ring node frames packets from the middle the byte counter counts through the reset,        ``ring`` run, part ``ring_release``: "the node forwarded 45 01
after ``rst_ring_n``                     and a packet begun in the reset or its two        85 01 5a a5 (1 runs) from byte 2 of the burst" and "register
                                         release cycles is neither taken nor forwarded     01 reads 0001, expected 0003" 
codeword completed as ``rst_dsp_n``      the reader counts a codeword finished on the      ``reset_dsp`` run, part ``count_at_reset``: "word 254 taken on
arrives is not counted                   first edge of its partner reset                   F1, rst_dsp_n 1 ns before F1: CW_COUNT rose by 0, the port
                                                                                           completed 1 codewords" (also at 5 and 9 ns)
RTL assertions fire in scan shift        every assertion is off while ``test_mode`` is     ``config`` run, part ``scan_shift``: "Assertion failed in
                                         high                                              ...u_weight_update.g_shadow_check[0].shadow_loads_in_own_slot"
taps drift with ``EQ_TAPS`` 4 or 5       ``EQ_TAPS`` other than 2 or 3 stops elaboration   ``scripts/check_taps.sh`` (``make taps-check``): "EQ_TAPS=4
                                                                                           refused, verilator exit 0: FAIL", likewise 5 and 6
grade ECO may place banned delay cells   ``flow/eco.tcl`` takes the level's                ``scripts/check_dont_use.sh`` on the final netlist of each
                                         ``DONT_USE_CELLS``                                level; on t-g150-1's ECO database "FAIL
                                                                                           sg13g2_dlygate4sd3_1 used 82 times"
======================================== ================================================= ==============================================================

The model's runs of cc38e25 on the recovery cases are from the vector
generator, which stops when a case misses its clean frames. The ring,
reader and scan parts ran on cc38e25's RTL with that commit's vectors. On
the reference channel of the tap drift (gains 0.93, 0.75, 0.89, 0.79, phases
4.49, 3.96, 5.93, 3.47 rad, amplitude 53, 30 dB, timing offset 0.12 sample,
340 frames), the model with the mended arithmetic of fbafbe7 made no bit
error with two or three taps, one at frame 284 with four, and 1 to 98 per
codeword in nine codewords from frame 82 on with five. The model of
b5e2ff4 (update delay 10) gave the same for two, three and four taps.

Release run (full-11e)
----------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 0995c6d, both
flows at 8 threads side by side, started at 09:40:02. Level ``demod`` built
its tree at +0.293 ns, reached +0.019 ns after global routing and +0.482 ns
on its routed database; the grade +0.065, -0.107 and +0.385 ns. The run was
stopped at landing, before ``drc``, ``faults``, ``goals``, ``record`` and
``levels`` had ended, so ``runs/signoff.csv`` was not renewed.

=========== ============================================================ ============================================================
check       ``demod``                                                    ``demod_150``
=========== ============================================================ ============================================================
slack       FAIL, -0.005 ns at slow in func and capture, one endpoint    PASS, +0.255 ns; hold +0.112 ns at fast
            (``y1_read`` to ``op_cd_sum``); hold +0.124 ns at fast
electrical  FAIL, 22 of 28: five ``fbuf1`` data inputs at 0.833 ns       FAIL, 25 of 28: one ``ybank1`` data input at 0.617 ns
            transition against 0.595 (slow) and 0.501 against 0.476
            (typ)
gatesim     FAIL, 23 of 24: ``config`` on the final netlist              FAIL, 23 of 24, the same
routing     PASS                                                         FAIL: ``clk_fec`` open between its pin and
                                                                         ``clk_fec_trunk_0/A``, two Metal5 minimum-area violations
lvs         PASS, 12 of 12                                               FAIL, 11 of 12: ``clk_fec`` in two pieces
parasitics  PASS                                                         FAIL, no parasitics on ``clk_fec``
passed      lock, design, size, structure, equiv, antenna, placement,    lock, design, size, structure, equiv, antenna, placement,
            bench, crossings, grid, coverage, corners, macros, power,    bench, crossings, grid, coverage, corners, macros, power,
            exceptions, clocks, constrained, sdc, rtl, mutants, ir       exceptions, clocks, constrained, sdc, rtl, mutants, ir, slack
=========== ============================================================ ============================================================

The ``config`` run's scan part expects a byte held at the ring input to
reach the ring outputs in shift. The RTL has no scan path, so its flops take
their functional inputs there, while the final netlists shift their chains::

    ERROR at 1025970.300 ns: ring outputs valid 0 data 00 after 200 scan_clk cycles, expected the held byte 5C

Mutants passed at 93.3% (all) and 95.0% (control), with survivors 29 and 107
named; coverage at 100% of lines and branches. The own checks that ended:
the floorplan check passed on both placed databases (42,121 and 42,299
cells, starting utilization 53.1% reported) and at the grade's final layout
(46,348 cells), and failed at level ``demod``'s final layout on the cell plan
(45,139 cells against 40,000 and its 10%). The scan stitch left no
synchronizer parted (CI of dc944e2 and 0995c6d). The STIL capture
simulation passed at both levels ("STIL capture simulation: PASS, 0 failed
checks"). The line ``FAIL dsp: chain3: 24 cells differ from the prediction
after capture_dsp`` in the level's log is from the check's own faulty input
(a prediction from another SRAM fill), which must fail and did. The clock check on the run's slow extraction with
the 5% derate passed in every mode at both levels (``doc/integration.rst``
gives the figures). The CI run of 0995c6d (``.ci/run`` with an empty HOME,
4 threads beside this run) passed in 4,275 s.
