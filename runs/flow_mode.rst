Flow mode and leaf balance (place-7, cts-2, cts-3)
==================================================

The first sign-off run failed slew and setup because the flow read the func
constraints, whose case analysis holds ``scan_en`` at 0. The resizer takes a
constant input as needing no buffer, so the 3,379 scan enable pins hung on
one unbuffered net (205 ns of slew), and the frame-buffer memory enables,
gated with ``scan_en`` in their wrappers, missed setup by 18.6 ns. The same
constants kept ``scan_clk`` off every tree, so no shift path had hold repair.

The flow now reads ``flow/constraints/flow.sdc``, a fourth mode of
``demod.sdc`` in which ``test_mode`` and ``scan_en`` are free and bounded to
20 ns with no hold check, ``scan_clk`` is defined and physically exclusive
with the functional clocks, and the scan ports carry both their nominal and
their shift delays. The sign-off modes are unchanged.

These runs are on the RTL of commit 9603e1e, before the held-word and
equalizer changes, with ``NUM_CORES=8``.

Placement (place-7)
-------------------

Timing-driven repair at placement found 95 fanout violations and inserted
701 buffers in 107 nets, ``scan_en`` among them. In the flow mode with ideal
clocks, ``clk_dsp`` had +0.158 ns of setup slack and ``clk_fec`` +1.42 ns.

Clock tree (cts-2, cts-3)
-------------------------

The tree builder gives each clock gate's branch a shallow tree of its own,
so gated registers came out early: at the tree step the spread of sink
arrivals (placement parasitics, slow corner, func) was 0.772 ns in
``clk_dsp`` and 1.009 ns in ``clk_fec``. ``flow/post_cts.tcl`` now pads
every net whose sinks are more than 0.4 ns ahead of the domain's latest
with one ``sg13g2_buf_2`` per round in front of those sinks, while their own
latest stays 0.15 ns behind the domain's.

The first version (cts-2) padded in front of the net's driver. Where a net
fed both registers and further buffers, that delayed the whole branch below
it, and the latest ``clk_fec`` sink moved 0.1 ns later every round::

  leaf balance round 0 fec: latest 3.699 ns, spread 1.009 ns
  leaf balance round 7 fec: latest 4.441 ns, spread 1.030 ns
  leaf balance: 564 buffers

Padding only the register pins (cts-3) converged::

  leaf balance round 6 dsp: latest 3.362 ns, spread 0.399 ns
  leaf balance round 6 fec: latest 3.694 ns, spread 0.394 ns
  leaf balance round 6 ring: latest 3.638 ns, spread 0.229 ns
  leaf balance: 198 buffers

===== ================ ================ ============= =============
clock spread before ns spread after ns  latest ns     buffers
===== ================ ================ ============= =============
dsp   0.772            0.399            3.362         (198 in all)
fec   1.009            0.394            3.694
ring  0.229            0.229            3.638
===== ================ ================ ============= =============

After the repair that follows, func at the slow corner with placement
parasitics had +0.017 ns of setup slack and +0.070 ns of hold slack, with
279 hold buffers. The latest sinks of ``clk_fec`` and ``clk_ring`` are the
reset synchronizers, placed by their reset pins, and the placement estimate
puts their insertion over the 3.5 ns limit; the routed run decides it.

A fault in this version of the tree step was found afterwards: it read the
func constraints for the balance and the flow constraints on top of them,
and the func case analysis stayed in force for the repair and the later
stages, so shift paths still had no hold repair after the tree. The tree
step now reads the flow constraints once and holds the test controls by a
case analysis that it removes before the repair.

ECO on the routed database (eco-1)
----------------------------------

cts-3 was taken on through routing to GDS with the stock steps, and the ECO
stage (``flow/eco.tcl``, four threads) was tried on that database with the
flow's extracted parasitics. Its first version read func and then shift in
one session and stopped at the second mode, since a port delay taken from a
reference pin cannot be read twice; it now reads the flow mode once. Then::

  eco: before
  worst slack max 0.607
  worst slack min -0.048
  [INFO RSZ-0038] Inserted 9 buffers in 24 nets.
  [INFO RSZ-0032] Inserted 44 hold buffers.
  eco: 109 nets to route again
  worst slack min 0.050

The negative hold before the ECO is in shift, which the tree step had not
repaired (see above). The router left no violation and no net unrouted.
