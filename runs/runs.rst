Runs
====

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, in func unless
noted, in ns. Placement runs use ideal clocks, later runs propagated clocks.
Area is the standard cells' area without fill (the SRAMs add 670,405 um2).
Records: place_product_stage.rst and scan_chains.rst (place-5, place-6),
clock_tree.rst (cts-1), route.rst (grt-1, route-1). Every run but place-1 (RTL commit 62052cc, record place-1.rst) is on RTL commit 72d9108 with ``EQ_TAPS`` 2 and ``NUM_CORES=8``.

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
========= ============================== ======= ======= ============ ======== === =============

WNS and TNS are those of ``clk_dsp``; ``clk_fec`` is +1.452 at place-6,
+1.105 at cts-1, -1.267 at grt-1 and -17.136 at route-1 (extracted), and ``clk_ring`` keeps over 14 ns
throughout. Hold in shift after the tree is -0.164 (``scan_clk``), which the
flow does not repair; the ECO stage does.
