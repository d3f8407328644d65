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
