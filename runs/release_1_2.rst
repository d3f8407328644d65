Release 1.2 (full-9)
====================

Release 1.2 adds level ``demod_150``, release 1.1's function with
``clk_dsp`` at 6.667 ns, laid out again in level ``demod``'s outline
(``runs/grade_150.rst``), and rebuilds releases 1.0 and 1.1 unchanged.

Run ``full-9`` is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of c7f4935, with its own empty ``build/``. Both flows ran
at 8 threads, one after the other: the base flow, its timing ECO and the
``aperture_off`` ECO first, then the grade's flow and ECO beside the
sign-off command on the first two layouts. The grade's sign-off then ran
beside the own checks of the three releases, and the views of each release
followed its sign-off. The run started at 11:05:15 and exited 0 at 14:40:07, after 3 hours 35
minutes (``make signoff`` exits 0 on ``SIGNOFF OPEN``, as the command does).

============================ ========== ===================================================================
step                         ended      result
============================ ========== ===================================================================
base, timing ECO, ECO 1.1    12:06:51   ``make aperture-off``, 61.6 minutes
grade flow and timing ECO    12:59:11   ``make grade-150-eco``, 52.3 minutes
``signoff/demod.toml``       13:07:36   ``SIGNOFF PASS demod: 30 passed``
``signoff/demod_150.toml``   14:00:21   ``SIGNOFF OPEN demod_150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim``
``demod_aperture_off.toml``  14:07:02   ``SIGNOFF PASS demod_aperture_off: 31 passed``
own checks, views            14:40:07   all passed on the three layouts (below)
============================ ========== ===================================================================

``demod_150`` is open on the four items of ``signoff/pending``, all from the
one bench run ``reset_transfer`` (``runs/grade_150.rst``): ``bench`` 17 of
18 items, ``gatesim`` 22 of 24 runs, and ``coverage`` and ``mutants``, which
need every run to pass. Its other 26 checks passed, ``faults`` 3 of 3 and
DRC in 58 minutes among them.

The records left ``runs/signoff.csv`` unchanged but for one figure:
``demod_150`` power on the workload is 91.334 mW against 91.326 mW in
g150-1's record, since the bench now runs ``clk_dsp`` at 6.667 ns, not
6.668 ns. The 30 figures of ``demod`` and ``demod_aperture_off`` and the
14 other figures of ``demod_150`` are equal.

Layouts
-------

The final netlists and DEFs of full-9 were compared with ``cmp``:

============================================== =================================================
file of full-9                                 compared with
============================================== =================================================
``base/6_final.v``, ``base/6_final.def``       identical to apoff-3's build (full-7's layout)
``eco/6_final.v``, ``eco/6_final.def``         identical to apoff-3's build (full-7's layout)
``aperture_off/6_final.v``, ``6_final.def``    identical to apoff-3's
grade ``base`` and ``eco`` ``6_final.v``,      identical to g150-3's
``6_final.def``
============================================== =================================================

full-8's build was removed before this run. ``runs/release_1_1.rst``
records full-8's files as identical to full-7's (``base``, ``eco``) and
apoff-3's (``aperture_off``), and the files compared here are those of the
build in which apoff-3 ran, so full-9's are identical to full-8's. Their
SHA-256, for later runs:

::

   4b2745313083f7318761ecf9f8d472952729800eb2427e6bf511ed447cbf9b18  base/6_final.v
   c7e75338641514fb38e870fb457b480b1b1246d0817875dde40b4259836799d7  base/6_final.def
   8158ea2f3c373f469659b5e59879977d6343b7ca02f8e9cb81ba1b01b4123846  eco/6_final.v
   506294a3d4c9571613dd42c792a4d99187a6483a6088a4dcbb1b5850d6e92962  eco/6_final.def
   e6b86dc6ba0f26efa251de93781eec5d70289d26e884a176dfc55b1e1b876f04  aperture_off/6_final.v
   54fcfc1fd26cebac15aacf78dcf445574c95b1264b799dfe58aa85959f64d0b8  aperture_off/6_final.def
   24c290e7137b451d5e98481ee0f9d8660f55bdd621b8e791b549e0f3b15e4795  grade_150 base/6_final.v
   0bce7fc7b23cc1b2d17686b37d3578560fbaec5f36d050585430582f31d37c80  grade_150 base/6_final.def
   5665a885218263d359e6dde976fd59abf423abbebf92bf0614e8298599741440  grade_150 eco/6_final.v
   5de99655982afb575e7228f6b85bea0643a2cc57fea78bc96438751041fb24cd  grade_150 eco/6_final.def

Own checks and views in full-9
------------------------------

Every own check passed on each layout; ``make signoff`` printed no
``signoff:`` failure line.

====================== ============================== ============================== ==============================
own check              release 1.0                    release 1.1                    release 1.2 (``demod_150``)
====================== ============================== ============================== ==============================
floorplan, placed      all passed; 40,614 cells       all passed; 40,614 cells       all passed; 41,437 cells
                       against 40,000                 against 40,000                 against 44,000, 149 of 149
                                                                                     pins at level ``demod``'s
floorplan, final       all passed; 43,786 cells       all passed; 43,877 cells       all passed; 45,906 cells
clocks, func/capture   3.018, 3.278, 3.118 ns         3.023, 3.280, 3.165 ns         3.082, 3.115, 2.918 ns
clocks, shift          2.715, 2.954, 2.798 ns         2.721, 2.956, 2.850 ns         2.773, 2.770, 2.599 ns
skew, every mode       0.352, 0.322, 0.215 ns         0.351, 0.322, 0.230 ns         0.415, 0.221, 0.114 ns
scan shift             122 passed                     122 passed                     122 passed
STIL capture           66, 59, 59 passed              66, 59, 59 passed              66, 59, 59 passed, pulses
                                                                                     6.667 ns apart
four-state             51,389, 34,624, 34,629         52,422, 35,369, 35,374         47,034, 30,421, 30,426
                                                      (``+ap_off``)                  (``+ap_off``)
controller             538,283 and 538,278            538,283 and 538,278            554,650 and 554,645
                                                                                     at 6.667 ns
views                  18 of 18 read-backs, 9 of 9,   18 of 18, 9 of 9, largest      18 of 18, 9 of 9, largest
                       largest 13.7 ps                12.8 ps                        14.0 ps (``ring_in_valid``
                       (``ring_in_data[2]``)          (``ring_in_data[2]``)          setup, slow)
====================== ============================== ============================== ==============================

Insertion delay and skew are dsp, fec and ring, at most 3.5 and 0.6 ns.
The views' comparisons are the Liberty views against flat timing, within
25 ps, and the largest difference of each release is a setup at slow.

Release runs
------------

``signoff run CONFIG --release`` ran on full-9's build after each
configuration's recorded run had ended:

=================================== ========= ==========================================================
configuration                       time      verdict
=================================== ========= ==========================================================
``signoff/demod.toml``              623 s     ``SIGNOFF PASS demod: 31 passed`` (record 17 of 17)
``signoff/demod_aperture_off.toml`` 619 s     ``SIGNOFF PASS demod_aperture_off: 32 passed`` (record 17 of 17)
``signoff/demod_150.toml``          690 s     ``SIGNOFF FAIL demod_150 (not signed off): 27 passed; failed:
                                              bench, coverage, mutants, gatesim``
=================================== ========= ==========================================================

At a release nothing may be open, so the four pending items of
``demod_150`` fail there: release 1.2 is not signed off for the grade.
Mutants by the design's bench alone were 29 of 30 and 19 of 20 for both
signed-off configurations (survivors 13, the clock of ``fbuf1``'s port A
inverted, and 106 or 107, the framer's ``misses`` count).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are full-9's of the ``aperture_off`` layout (equal to
full-8's), release 1.2's those of the grade's layout. Timing is sign-off's
worst of every mode and corner, insertion delay and skew
``scripts/check_clocks.tcl``'s, cells and utilization ``placement``'s
(standard cells over the core less the SRAMs), power on the workload and IR
drop sign-off's.

================================== ====================================== ======================================
figure                             release 1.1 (7.518 ns)                 release 1.2 (6.667 ns)
================================== ====================================== ======================================
setup slack                        +0.171 ns (func, capture, slow)        +0.013 ns (func, capture, slow)
hold slack                         +0.131 ns (shift, fast)                +0.100 ns (func, capture, fast)
insertion dsp, fec, ring (func)    3.023, 3.280, 3.165 ns                 3.082, 3.115, 2.918 ns
insertion dsp, fec, ring (shift)   2.721, 2.956, 2.850 ns                 2.773, 2.770, 2.599 ns
skew dsp, fec, ring (every mode)   0.351, 0.322, 0.230 ns                 0.415, 0.221, 0.114 ns
cells placed (synthesized)         43,877 (37,901)                        45,906 (37,901)
cell area                          666,416 um2                            686,734 um2
utilization                        60.4%                                  61.3%
power on the workload              80.9 mW                                91.3 mW
static IR drop                     0.145% (1.74 mV)                       0.187% (2.25 mV)
wire length                        1.844 m                                1.865 m
================================== ====================================== ======================================
