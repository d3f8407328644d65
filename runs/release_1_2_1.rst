Release 1.2.1 (full-10)
=======================

Release 1.2.1 corrects the testbench's ``STATUS`` check after ``rst_dsp_n``
in the ``reset_transfer`` run (commit 03b8ed4). The read is now issued when
sample 173 of the restarted stream is presented, a wait counted in
``clk_dsp`` cycles from the release, so that its snapshot is taken inside
the first detector window at every period from 6.667 to 7.518 ns
(``doc/verification.rst``, Reset mechanisms; period runs in
``runs/grade_150.rst``). Two planted faults on the symbol phase were added
to all three configurations. No file under ``rtl``, ``flow``,
``eco/aperture_off`` or ``grade_150`` changed since release 1.2
(``git diff --diff-filter=MD 1f15c9d -- rtl flow eco/aperture_off
grade_150`` is empty), and ``signoff/pending`` is empty.

Run ``full-10`` is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of 03b8ed4, with its own empty ``build/``, both flows at 8
threads (the ``make signoff`` target of release 1.2). It started at
16:26:35 and exited 0 at 19:32:27, after 3 hours 6 minutes. Three
``--release`` runs followed on its build (below).

============================ ========== ===================================================================
step                         ended      result
============================ ========== ===================================================================
base, timing ECO, ECO 1.1    17:16:58   ``make aperture-off``, 50.4 minutes
grade flow and timing ECO    18:03:12   ``make grade-150-eco``, 46.2 minutes
``signoff/demod.toml``       18:12:45   ``SIGNOFF PASS demod: 30 passed``
``signoff/demod_150.toml``   18:55:20   ``SIGNOFF PASS demod_150: 30 passed``
``demod_aperture_off.toml``  19:04:00   ``SIGNOFF PASS demod_aperture_off: 31 passed``
own checks, views            19:32:27   all passed on the three layouts (below)
============================ ========== ===================================================================

Each verdict line ends ``not applicable: frozen, rebuilt, levels, record``
(``demod_aperture_off``: ``rebuilt, levels, record``). DRC took 49 minutes
for ``demod_150`` and 49 for ``demod_aperture_off``. The records left
``runs/signoff.csv`` unchanged.

Layouts
-------

The SHA-256 of the final netlists and DEFs of full-10 equal those that
``runs/release_1_2.rst`` lists for full-9, all ten of them: ``base``,
``eco`` and ``aperture_off`` ``6_final.v`` and ``6_final.def`` of level
``demod``, and the grade's ``base`` and ``eco`` ``6_final.v`` and
``6_final.def``. The three layouts are those of releases 1.1 and 1.2.

Release runs
------------

``signoff run CONFIG --release`` ran on full-10's build, each after its
configuration's recorded run had ended:

=================================== ========= ==========================================================
configuration                       time      verdict
=================================== ========= ==========================================================
``signoff/demod.toml``              557 s     ``SIGNOFF PASS demod: 31 passed`` (record 17 of 17)
``signoff/demod_aperture_off.toml`` 643 s     ``SIGNOFF PASS demod_aperture_off: 32 passed`` (record 17 of 17)
``signoff/demod_150.toml``          573 s     ``SIGNOFF PASS demod_150: 31 passed`` (record 17 of 17)
=================================== ========= ==========================================================

Function of level ``demod_150``, before and after
-------------------------------------------------

Release 1.2's figures are full-9's (``runs/release_1_2.rst``), release
1.2.1's those of full-10's recorded run and of the ``--release`` run,
which names every survivor.

================ ============================================ ============================================
check            release 1.2 (read 40 ``clk_ring`` cycles     release 1.2.1 (read at sample 173)
                 after ``rst_dsp_n``)
================ ============================================ ============================================
bench            17 of 18 items, 11 of 12 runs;               18 of 18 items, 12 of 12 runs
                 ``reset_transfer`` failed 16 reads
gatesim          22 of 24; ``reset_transfer`` failed on both  24 of 24
                 netlists
coverage         not judged (pending)                         100% of lines, 100% of branches
mutants          not judged (pending)                         29 of 30 and 19 of 20; survivors 13
                                                              (``fbuf1`` port A clock inverted, all)
                                                              and 107 (``u_framer.misses`` bit 0,
                                                              control)
faults           3 of 3                                       5 of 5 (with ``phase_kept_in_reset``
                                                              and ``status_phase_kept_in_reset``)
verdict          ``SIGNOFF OPEN``, 26 passed; ``--release``   ``SIGNOFF PASS``, 30 passed;
                 ``SIGNOFF FAIL``, 27 passed                  ``--release`` ``SIGNOFF PASS``, 31
                                                              passed
================ ============================================ ============================================

Levels ``demod`` and ``demod_aperture_off`` kept 12 of 12 runs and 24 of 24
gate runs, coverage of 100% and mutants of 29 of 30 and 19 of 20 (survivors
13 and 106 in ``demod``, 13 and 107 in ``demod_aperture_off``, as in
full-9); their faults went from 2 and 3 to 4 and 5.

Own checks and views
--------------------

``make signoff`` printed no ``signoff:`` failure line. Every own check
passed on each of the three layouts, and every figure equals full-9's
(``runs/release_1_2.rst``):

====================== ============================== ============================== ==============================
own check              release 1.0                    release 1.1                    ``demod_150``
====================== ============================== ============================== ==============================
floorplan, placed      40,614 cells against 40,000    40,614 cells against 40,000    41,437 against 44,000, 149 of
                                                                                     149 pins at level ``demod``'s
floorplan, final       43,786 cells                   43,877 cells                   45,906 cells
clocks, func/capture   3.018, 3.278, 3.118 ns         3.023, 3.280, 3.165 ns         3.082, 3.115, 2.918 ns
clocks, shift          2.715, 2.954, 2.798 ns         2.721, 2.956, 2.850 ns         2.773, 2.770, 2.599 ns
skew, every mode       0.352, 0.322, 0.215 ns         0.351, 0.322, 0.230 ns         0.415, 0.221, 0.114 ns
scan shift             122 passed                     122 passed                     122 passed
STIL capture           66, 59, 59 passed              66, 59, 59 passed              66, 59, 59 passed
four-state             51,389, 34,624, 34,629         52,422, 35,369, 35,374         47,034, 30,421, 30,426
controller             538,283 and 538,278            538,283 and 538,278            554,650 and 554,645
views                  18 of 18 read-backs, 9 of 9,   18 of 18, 9 of 9, largest      18 of 18, 9 of 9, largest
                       largest 13.7 ps                12.8 ps                        14.0 ps
====================== ============================== ============================== ==============================

Insertion delay and skew are dsp, fec and ring, at most 3.5 and 0.6 ns.
Each STIL simulation also ran its failing procedures (``runs/stil_sim.rst``,
Failing procedures), whose ``FAIL`` lines in the log are expected; the
check printed ``STIL capture simulation: PASS, 0 failed checks`` for each
release.
