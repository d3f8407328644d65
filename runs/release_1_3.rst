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
ring node frames packets from the middle the byte counter counts through ``rst_ring_n``,  ``ring`` run, part ``ring_release``: ``the node forwarded 45 01
after ``rst_ring_n``                     and a packet begun in the reset or its two        85 01 5a a5 (1 runs) from byte 2 of the burst`` and ``register
                                         release cycles is neither taken nor forwarded     01 reads 0001, expected 0003``
codeword completed as ``rst_dsp_n``      the reader counts a codeword finished on the      ``reset_dsp`` run, part ``count_at_reset``: ``word 254 taken on
arrives is not counted                   first edge of its partner reset                   F1, rst_dsp_n 1 ns before F1: CW_COUNT rose by 0, the port
                                                                                           completed 1 codewords`` (also at 5 and 9 ns)
RTL assertions fire in scan shift        every assertion is off while ``test_mode`` is     ``config`` run, part ``scan_shift``: ``Assertion failed in
                                         high                                              ...u_weight_update.g_shadow_check[0].shadow_loads_in_own_slot``
taps drift with ``EQ_TAPS`` 4 or 5       ``EQ_TAPS`` other than 2 or 3 stops elaboration   ``scripts/check_taps.sh`` (``make taps-check``): ``EQ_TAPS=4
                                                                                           refused, verilator exit 0: FAIL``, likewise 5 and 6
grade ECO may place banned delay cells   ``flow/eco.tcl`` takes the level's                ``scripts/check_dont_use.sh`` on the final netlist of each
                                         ``DONT_USE_CELLS``                                level; on t-g150-1's ECO database ``FAIL
                                                                                           sg13g2_dlygate4sd3_1 used 82 times``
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
