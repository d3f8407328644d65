First full pass (full-1, signoff-2)
===================================

``make signoff NUM_CORES=8`` ran on a clean checkout of commit e3215d1 (RTL
as frozen at 92eb614): synthesis to GDS, the ECO stage, ``signoff run``,
then the floorplan and clock checks. The flow took 20 minutes to the routed
database (detailed routing 9 minutes) and the sign-off run 58 minutes, of
which the DRC decks took 57.

Flow
----

======== ========================================= ===========================
stage    figures                                   tool lines
======== ========================================= ===========================
place    40,484 cells against the plan's 40,000    ``check_floorplan: all passed``
tree     leaf balance, 170 buffers                 ``leaf balance round 7 fec: latest 3.775 ns, spread 0.399 ns``
         312 hold buffers after the tree
grt      0 overflow; setup -0.068 ns (1 endpoint), ``Total  1169508  247267  21.14%  0 / 0 / 0``
         hold +0.023 ns after 91 endpoints
route    0 violations at the third iteration       ``Number of violations = 0.``
ECO      93 nets rerouted; flow-mode setup +0.442,  ``worst slack min 0.051``
         hold -0.033 ns before, +0.051 ns after
======== ========================================= ===========================

Sign-off
--------

The verdict was ``SIGNOFF FAIL demod (not signed off): 25 passed; failed:
antenna, drc, slack, clocks; open: electrical, record``. Slack, clocks and
DRC failed only because their pending rows, left from the first run, had
nothing under them: every mode and corner met setup and hold, and the DRC
decks found no violation.

======= ============ ============ ============ ============ ============ ============
mode    setup slow   hold slow    setup typ    hold typ     setup fast   hold fast
======= ============ ============ ============ ============ ============ ============
func    +0.142       +0.221       +2.219       +0.108       +3.384       +0.033
shift   +2.506       +0.231       +4.592       +0.123       +5.738       +0.042
capture +0.142       +0.221       +2.219       +0.108       +3.384       +0.033
======= ============ ============ ============ ============ ============ ============

Other figures of the run: 42,484 placed cells, 637,195 um2 of cell area,
59.1% utilization, 0 router violations, 0 DRC violations, LVS passed (12 of
12), IR drop 0.138% (1.66 mV), 77.7 mW on the workload. Coverage 100% of
lines and 99.6% of branches, mutants 28 of 30 and 17 of 20, gate-level runs
24 of 24.

Failures by class:

=========== ===================================================================================
class       first diagnosis
=========== ===================================================================================
electrical  73 pins over the 2.507 ns slew limit at the slow corner behind one net of
            ``u_fec_reader`` (``_1069_/Y``, 345 fF, 4.4 ns), whose route runs 300 um between two
            gates; SRAM pins over their limits at the typical corner (``fbuf2/u_mem/A_ADDR[7]``
            1.195 ns against 0.476; ``fbuf1/u_mem/B_DOUT[6]`` 107 fF against 64). The flow
            repairs only the slow and fast corners, and ``repair_design`` in the ECO saw only
            estimated wires, which missed these routes.
antenna     2 nets (``net9572`` at ``fbuf2/u_mem/A_WEN``, ratio 209; ``net9578`` at
            ``occ_dsp/u_test_mode_sync/meta``, ratio 1,018), both routed by the ECO, which had no
            antenna repair.
record      no ``runs/signoff.csv`` yet.
=========== ===================================================================================

Own checks on the same database: the floorplan check passed; the clock
check gave, in func, insertion 3.248, 3.617 and 3.259 ns and skew 0.515,
0.369 and 0.270 ns for dsp, fec and ring, so only the fec insertion missed
(3.5 ns), and then stopped at the second mode with ``already has an input
delay with a reference pin``. Run again one mode per session, shift gave
2.768, 2.881 and 2.528 ns of insertion with the same skews. The fec tree's
insertion came from its clock mux, which a later legalization had moved 270
um from its gate (``occ_fec/u_mux/u_mux`` at x = 968.6 um, the gate at
1241.3 um): the gate drove 55 fF of wire (0.375 ns) and the mux 77 fF
(0.50 ns).

Fixes that followed: the ECO buffers every net whose extracted slew or load
breaks a limit at any of the three corners (the cells' limits tightened by a
tenth) and repairs antennas after routing; tried on this run's routed
database it buffered 46 nets, found 21 antenna violations and left none, at
+0.500 ns setup and +0.051 ns hold in the flow mode. The controllers and
trunks are locked once placed, and the clock check reads one mode per
session.

Second and third passes (full-2, full-3)
========================================

full-2 was ``make signoff`` on a clean checkout of c95d263 (the same RTL,
ECO with long-net buffering and antenna repair, locked controllers). The
ECO buffered 37 nets and repaired 15 antenna violations to 0. Its sign-off
run was stopped during the DRC decks once full-3 had started, after 26
checks had passed (slack, clocks, antenna and LVS among them) and one had
failed: electrical, with nine SRAM data inputs at 0.655 ns of slew against
0.595 ns at the slow corner (``xbank1/u_mem/A_DIN[48]``), on nets that one
``sg13g2_buf_2`` drives to both banks, which the flow's extraction put just
under the limit. No figure of full-2 is used elsewhere.

full-3 was ``make signoff`` on a clean checkout of 6aae0a5, with the
equalizer step resetting to 3 (RTL commit 6aae0a5, the last change to the
RTL). It was stopped during the ECO stage, and the ECO was run again with
SRAM input nets over 150 um counted as long (0ade138). Flow figures, slow
corner, flow mode:

========= ==================================================================
stage     figures
========= ==================================================================
tree      leaf balance 386 buffers; spread 0.395 (dsp), 0.397 (fec),
          0.392 ns (ring), latest 3.188, 3.584, 3.372 ns (placement
          parasitics); 372 hold buffers
grt       0 overflow; setup +0.002 ns, hold +0.050 ns after 83 hold buffers
route     0 violations
ECO       284 nets buffered at their driver, 53 antenna violations repaired
          to 0; setup +0.534 ns, hold +0.004 ns before and +0.050 ns after
========= ==================================================================

Its sign-off run (signoff-4) was stopped during the DRC decks, with three
checks failing by small amounts:

=========== ===========================================================================
check       miss
=========== ===========================================================================
electrical  ``fbuf1/u_mem/B_DOUT[31]`` 64.84 fF against 64 fF, slow corner
slack       hold -0.002 ns at the fast corner, ``u_window_writer/x1_din[51]`` to
            ``xbank1/u_mem/A_DIN[51]``, a net that the ECO had buffered
clocks      154.66 ps of clock slew at the typical corner (limit 150) on six registers
            of ``u_combiner`` behind one leaf-balance ``sg13g2_buf_2``, whose loads
            spread over 270 um
=========== ===========================================================================

The ECO now also buffers SRAM outputs with a load over 100 um away, makes
every balance buffer that drives registers a ``sg13g2_buf_8``, and repairs
hold to 0.1 ns, since in its session the nets that feed the new buffers
keep the parasitics of their old, longer routes (30eb9da).

Final ECO round and sign-off (signoff-5)
----------------------------------------

The ECO stage ran again on full-3's routed database with the script of
54edddb (``make eco NUM_CORES=10``)::

  eco: before
  worst slack max 0.534
  worst slack min 0.004
  eco: 302 long nets given a buffer at their driver
  eco: 200 balance buffers upsized
  [INFO RSZ-0032] Inserted 159 hold buffers.
  eco: 1341 nets to route again
  [INFO GRT-0012] Found 54 antenna violations.
  [INFO GRT-0012] Found 0 antenna violations.
  worst slack min 0.100

``signoff run signoff/demod.toml --record`` on that layout ended with
``SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels,
record`` (the DRC decks took 54 minutes, with 0 violations).

======= ============ ============ ============ ============ ============ ============
mode    setup slow   hold slow    setup typ    hold typ     setup fast   hold fast
======= ============ ============ ============ ============ ============ ============
func    +0.319       +0.231       +2.316       +0.127       +3.046       +0.064
shift   +2.448       +0.231       +4.532       +0.142       +5.691       +0.066
capture +0.319       +0.231       +2.316       +0.127       +3.046       +0.064
======= ============ ============ ============ ============ ============ ============

Other figures: 43,403 placed cells, 653,431 um2 of cells, 59.8%
utilization, IR drop 0.108% (1.30 mV), 80.4 mW on the workload, coverage
100% of lines and 99.6% of branches, mutants 28 of 30 and 17 of 20.

Own checks on the same layout: the floorplan check passed (highest region
54.3%); the clock check passed in every mode, one session each:

======= ============================ ============================
mode    insertion dsp / fec / ring   skew dsp / fec / ring
======= ============================ ============================
func    2.978 / 3.231 / 3.048 ns     0.359 / 0.285 / 0.220 ns
shift   2.669 / 2.895 / 2.703 ns     0.359 / 0.285 / 0.220 ns
capture 2.978 / 3.231 / 3.048 ns     0.359 / 0.285 / 0.220 ns
======= ============================ ============================

The scan shift simulation on this layout passed all ten chains (61
checks), the four-state simulation on full-3's synthesized netlist passed
51,387 checks, and ``make views`` wrote the hand-off views.

Not done: this layout did not come from one uninterrupted ``make signoff``;
the run's steps after the ECO were started by hand in the same order. Each
ECO round reroutes more nets (1,341 in the last), so a further round would
take longer.
