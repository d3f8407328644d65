Speed grade 150 (runs g150-p1 to g150-3)
=========================================

Level ``demod_150`` is release 1.1's function with ``clk_dsp`` at 6.667 ns,
built from synthesis to GDS by ``make grade-150-<stage>`` in
``build/grade_150``. The RTL is the patched copy of release 1.1, the hook
scripts are level ``demod``'s, and the settings that differ are in
``grade_150/config.mk`` and ``grade_150/constraints`` (specification,
section Speed grade 150). Every run below but g150-2 used ``NUM_CORES=8``. Timing is at
the slow corner in ``func`` unless noted.

.. image:: grade_150.png

The layout of g150-3, drawn as ``aperture_off.png``, with the 67 input
registers of ``smp_in`` in green beside the sample pins on the west edge.

Release 1.1's layout at 6.667 ns
--------------------------------

Release 1.1's final layout (``apoff-3``), timed with the grade's
constraints and the sign-off extraction, gives -0.654 ns and 158 failing
endpoints. The classes are the sample input (``smp_in/x``, -0.654, 8
endpoints), the equalizer's update products (``upd_prod_2`` -0.474,
``upd_prod_3`` -0.386), the correlator's terms (``term_i`` -0.368,
``term_q`` -0.360), the update steps (``step_i`` -0.338, 32 endpoints), the
error and combiner sums and the remaining equalizer products down to -0.020.

The sample input path takes 3.5 ns from the port reference to ``x[3]``.
Two hold delay cells make up 1.64 ns of it:

::

   3.000    5.942 ^ smp_valid (in)
   0.320    6.262 ^ input1731/X (sg13g2_buf_1)
   0.925    7.193 ^ hold10954/X (sg13g2_dlygate4sd3_1)
   0.414    7.611 ^ aperture_off_select_gate_0/Y (sg13g2_nor2b_2)
   0.415    8.029 ^ u_dsp/u_smp_in/fanout10946/X (sg13g2_buf_1)
   0.380    8.411 ^ u_dsp/u_smp_in/fanout10945/X (sg13g2_buf_1)
   0.200    8.615 v u_dsp/u_smp_in/_292_/Y (sg13g2_nand2_1)
   0.714    9.329 v u_dsp/u_smp_in/hold10219/X (sg13g2_dlygate4sd3_1)

At the fast corner the hold check of those inputs needed 0.085 ns of data
delay plus the 0.14 ns margin, and one ``dlygate4sd3_1`` gave 0.235 ns, so
the worst sample input had +0.237 ns of hold against the 0.14 ns aimed for.
The input registers were spread over 650 um east of the pins, towards their
loads.

Placement (g150-p1, g150-p2)
----------------------------

g150-p1 took level ``demod``'s die, core and pin places and the synthesized
netlist (equal to release 1.1's but for two delay cells, see below). It
placed at -0.196 ns with 23 failing endpoints (ideal clocks), all in the
equalizer and combiner products, and the sample input at +1.106 ns. One
select gate drove 82 fF to an input register 600 um away (``nor2b_1``,
0.883 ns).

g150-p2 held the 67 input registers in a block beside the sample pins
through global placement (``grade_150/place_inputs.tcl``) and left out
``dlygate4sd2_1`` and ``dlygate4sd3_1``, so hold is repaired with
``dlygate4sd1_1`` and buffers. The synthesized netlist took
``dlygate4sd1_1`` for the two ``dlygate4sd2_1`` that ABC had used. The
sample input placed at +1.741 ns and +0.719 ns at global routing. Placement
gave -0.449 ns (17 endpoints), now in the correlator's terms, which is within
7% of the period; the run went on to the tree to see the repaired figure.

Full pass (g150-1)
------------------

========================================== ========= ===================================
stage                                      WNS (ns)  note
========================================== ========= ===================================
tree and repair (flow mode, placement RC)  -0.178    46 endpoints, 1,389 hold buffers
global route                               -0.405    118 endpoints in func, overflow 0
routed, flow extraction                    +0.125    0 endpoints
sign-off of the flow's final database      +0.011    clk_dsp; clk_fec -0.267, 16 slews
after the timing ECO, sign-off             +0.0127   hold +0.100 ns
========================================== ========= ===================================

The flow's final database (``-D variant=base``) failed only on
``dec_ready`` to ``u_fec_reader/mem_enable[2]`` (-0.267 ns) and on 16 pins of
one ``fec_reader`` net over the slew limit (3.816 ns against 2.507). The
timing ECO (``flow/eco.tcl``, unchanged) buffered 133 long nets (18 over the
tightened limits, 115 long SRAM nets) and rerouted 442 nets, and sign-off
then passed ``slack`` (57 of 57), ``electrical`` (28 of 28) and ``clocks``
(27 of 27). The worst ``clk_dsp`` paths run from the correlator's
``op_c`` register to its ``term_i`` and ``term_q`` registers, and from the
equalizer's ``g_i`` register to ``upd_prod_1``.

The ECO's first attempt stopped in ``repair_timing`` because the grade's
settings file, which includes level ``demod``'s, has no
``HOLD_SLACK_MARGIN`` line of its own. The Makefile now reads the margin
from either file.

Kept operand registers (g150-2)
-------------------------------

Yosys merges the four apertures' ``op_c``, ``op_cd_sum`` and ``op_cd_diff``
registers, which load the same values, into one set, and the two taps' ``g_i``
and ``g_q`` likewise. g150-2 kept them per instance (a ``keep`` attribute
set at synthesis) and ran at 7 threads. It placed at -0.263 ns, but after
the tree (-0.269 ns) the ``op_ab`` registers, which were never merged,
became the start of the worst paths, and the routed database read -0.433 ns
(``op_ab`` to ``term_q``) against g150-1's +0.125 ns. The setting was
dropped and the grade pinned at 8 threads.

Clean rebuild (g150-3)
----------------------

g150-3 ran ``make grade-150-eco`` with g150-1's settings in an empty work
folder (42 minutes). The final netlist and DEF of the flow and of the ECO
are identical to g150-1's, so the layout repeats at a pinned count of 8.
The sign-off figures of ``runs/signoff.csv`` for ``demod_150`` come from
the recorded run on this layout.

Own checks on g150-3
--------------------

================================ ============================================================
check                            result
================================ ============================================================
floorplan, placed                all passed; starting utilization 52.1%, 41,437 cells against 44,000, pins at level ``demod``'s places (149 of 149)
floorplan, final                 all passed; 45,906 cells, 686,734 um2, 61.3% utilization
insertion, func and capture      dsp 3.082, fec 3.115, ring 2.918 ns (at most 3.5)
insertion, shift                 dsp 2.773, fec 2.770, ring 2.599 ns
skew, every mode                 dsp 0.415, fec 0.221, ring 0.114 ns (at most 0.6)
scan shift                       122 passed
STIL capture at 6.667 ns         66, 59 and 59 passed; two tree pulses per capture
================================ ============================================================

The locked bench at 6.667 ns
----------------------------

With the design file's default bench timescale of ``1ns/1ps``, the locked
bench failed 9 of its 12 runs on the grade's RTL at ``+period_ns=6.667``,
and so did ``gatesim``, ``coverage``, ``mutants`` and the fault
``no_x_ok_term``, which the ``syncloss`` run catches at 7.518 ns.

The bench makes ``clk_dsp`` from two half-period delays. At 1 ps precision
each half period of 6.667 ns (3.3335 ns) is rounded to whole picoseconds, so
the clock runs at 6.668 ns, while the bench places samples and reset
releases by edge times counted at 6.667 ns. A Verilator run of the same
clock process printed:

::

   edge 10001 at 66680.370 ns, predicted 66670.370 ns   (6.667)
   edge 10001 at 66660.370 ns, predicted 66660.370 ns   (6.666)
   edge 10001 at 75120.370 ns, predicted 75110.370 ns   (7.511)

After about 10,000 cycles the bench's arithmetic is off by whole edges, and
runs with a reset or a second case then compare the wrong samples. The
``reset_dsp`` run on the same build failed at 6.665, 6.667, 6.669, 6.655,
6.675 and at every odd picosecond from 7.511 to 7.521 ns, and passed at the
even ones, 7.518 ns included.

The grade's design file (``grade_150/write_design.py``) now sets the bench
timescale to ``1ns/100fs``, a key of the design file that the sign-off
command passes to Verilator. The bench files are unchanged, and the half
period is exact. ``signoff run signoff/demod_150.toml --only
bench,coverage,mutants,gatesim,faults`` on g150-3 (93048d8's settings)
gave:

================ ============================================================
check            result
================ ============================================================
bench            11 of 12 runs passed; ``reset_transfer`` failed on 16 checks
gatesim          22 of 24 passed; ``reset_transfer`` failed on both netlists
                 from all four starts, on the same 16 checks and no other
faults           3 of 3 (``no_x_ok_term`` now caught by the bench)
coverage         not judged: the command needs every run to pass
mutants          not judged, for the same reason
================ ============================================================

Every failing check is of one kind:

::

   ERROR at 916052.700 ns: STATUS reads 0002 40 clk_ring cycles after rst_dsp_n pulse 0

Bit 1 of ``STATUS`` is the detector's symbol phase, which is chosen at the
end of the first window of 256 samples after the reset (specification,
Detector). The run expects ``STATUS`` to read 0000 40 ``clk_ring`` cycles
(1.6 us) after each ``rst_dsp_n``, which holds only while that wait ends
before the window does. The sign-off command's build of the bench and RTL,
run alone with other periods, failed 15 of the 16 reads at 6.8 ns and 4 at
6.9 ns, and passed at 6.95, 7.0 and 7.1 ns. The block behaves as
specified and stays cycle-equal to release 1.1 (S1); the expectation
counts one clock against another. ``bench``, ``gatesim``, ``coverage`` and
``mutants`` stay in ``signoff/pending``, since the bench is locked.

The extra bench of ``signoff/demod_150.toml`` (the runs with bound
monitors) and ``make grade-150-monitor-sims`` take 100 fs as well (c7f4935);
at 1 ps the extra bench's ``reset_random`` runs failed at 6.667 ns. To see
what the two checks that the command could not judge would find, a scratch
configuration under ``build/`` (not committed) left out the one run
``reset_transfer``, and ``signoff run --only coverage,mutants`` on it gave:
coverage 100% of lines and 100% of branches by the design's bench alone;
mutants 29 of 30 and 19 of 20 by the design's bench alone, five set aside
by rule and redrawn, the survivor 107 (``framer.sv`` line 83, bit 0 of the
misses count after ``at_marker``). These figures stand for 11 of the 12
runs only and are not a sign-off.

The corrected ``STATUS`` check (release 1.2.1)
----------------------------------------------

The runs above stay as they were recorded. For release 1.2.1 the
``rst_dsp_n`` series of ``reset_transfer`` reads ``STATUS`` when sample 173
of the restarted stream is presented, a wait counted in ``clk_dsp`` cycles
from the release that the verification document derives from the
specification's figures (Reset mechanisms). No other run, check or
tolerance of the bench changed.

``signoff run signoff/demod_150.toml --only bench`` on the new bench
passed all 12 runs at 6.667 ns, and the same build (the grade's patched
copy, bench timescale 1 ns / 100 fs) ran ``reset_transfer`` alone with
``+period_ns``, each with 3,415 to 3,436 checks and no error:

=============== ===================================== ====================
``clk_dsp`` ns  release 1.2 (read 40 ``clk_ring``     release 1.2.1 (read
                cycles after the pulse)                at sample 173)
=============== ===================================== ====================
6.667           failed 16 of 16 reads                 passed
6.8             failed 15 of 16                       passed
6.9             failed 4 of 16                        passed
6.95            passed                                passed
7.0             passed                                passed
7.1             passed                                passed
7.518           passed (level ``demod_aperture_off``) passed
=============== ===================================== ====================

``signoff run --only bench`` of ``signoff/demod.toml`` and
``signoff/demod_aperture_off.toml`` passed 12 of 12 runs at 7.518 ns.

Two faults were built into copies of the grade's sources and all 12 runs
were made on each at 6.667 and 7.518 ns. ``phase_kept_in_reset``
(``rst_dsp_n`` leaves the detector's phase as it was) failed 7 runs at
both periods, ``reset_transfer`` among them, on codewords from the first
sample-stream restart on; the ``STATUS`` check is not seen in its printed
errors. ``status_phase_kept_in_reset`` (only the phase that ``STATUS``
shows is kept) failed ``reset_transfer`` alone, on all 16 reads at sample
173, at both periods::

   ERROR at 915292.700 ns: STATUS reads 0002 at sample 173 after rst_dsp_n pulse 0
   ERROR at 1030212.700 ns: STATUS reads 0002 at sample 173 after rst_dsp_n pulse 0

The first line is from 6.667 ns, the second from 7.518 ns. Both faults are
listed in the three sign-off configurations.

Run ``full-10`` (``runs/release_1_2_1.rst``), a clean ``make signoff`` of
that commit, then gave ``SIGNOFF PASS demod_150: 30 passed`` on the same
layout, and ``--release`` 31 passed.

Sign-off
--------

g150-1's sign-off (``signoff run signoff/demod_150.toml``) passed 25 checks
and failed ``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``faults``
(``no_x_ok_term``), for the causes above, and ``record``, since no row of
``demod_150`` had been recorded. DRC took 48 minutes. Figures: setup
+0.0127 ns, hold +0.100 ns, cell area 686,730 um2, power 91.3 mW, wire
length 1.865 m, 37,901 synthesized cells.

Exceptions of the grade
-----------------------

``scripts/report_exceptions.tcl`` ran on g150-3's final layout with the
parasitics of the recorded sign-off run at the slow corner, for each mode,
with ``LEVEL_CONSTRAINTS=grade_150/constraints``. The exceptions and their
reasons are those of level ``demod`` (specification, Timing exceptions),
with the ``clk_dsp`` bounds at 6.667 ns. Each bound is paired with a
``set_false_path -hold`` that covers the same endpoints.

=============================================== ======= ======= =======
exception (endpoints)                           func    shift   capture
=============================================== ======= ======= =======
case ``test_mode``                              3,330   6,988   3,330
case ``scan_en``                                3,419   7,613   7,069
disabled arc ``A0`` to ``X`` of the clock muxes n/a     0       n/a
bound 40 ns from and to the data ports          n/a     231, 43 n/a
crossing bounds, dsp to fec and fec to dsp      5, 5    0, 0    3, 3
crossing bounds, dsp to ring and ring to dsp    42, 39  0, 0    40, 37
crossing bounds, fec to ring and ring to fec    20, 5   0, 0    18, 3
bound 6.667 ns from ``rst_dsp_n``               15      2,744   2,744
bounds from ``rst_fec_n``, ``rst_ring_n``       15, 14  390,165 390,165
bound 6.667 ns from ``test_occ_sel``            8       8       8
multicycle setup 3, hold 2 to the shadows       80      n/a     80
=============================================== ======= ======= =======

The multicycle path covers the data pins of the 80 shadow weight flops, as
at level ``demod``, and its proof counts cycles of the update counter, so it
stands at 6.667 ns and in ``capture``. Worst slack in this session: setup
+0.013 ns in ``func`` and ``capture``, +2.304 ns in ``shift``.

The recorded run, ``signoff run signoff/demod_150.toml --record`` on the
same layout after the pending rows were written, ended with::

   SIGNOFF OPEN demod_150 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: frozen, rebuilt, levels, record

and wrote the 15 figures of ``demod_150`` to ``runs/signoff.csv``. Its
power check also notes that the workload run applies ``clk_dsp`` at 6.668 ns.

Releases 1.0 and 1.1 under the grade's Makefile
-----------------------------------------------

On a clean clone of a2485d4, whose Makefile builds all three levels,
``make test`` passed in 19 minutes (the CI run, with the grade's placement,
early sign-off and pin place comparison), and ``make aperture-off
NUM_CORES=8`` then built release 1.0's flow and timing ECO and release 1.1's
ECO in 48 minutes. The final netlists and DEFs of the flow variants
``base``, ``eco`` and ``aperture_off`` are identical to ``full-8``'s
(``cmp``). The own checks, views and sign-off of those two layouts were not
run again on that build.
