Clock trees, first build (cts-1)
================================

``flow/clock_prep.tcl`` (``PRE_CTS_TCL``) places the controllers, builds the
trunks and takes the SRAM clock pins off the tree; ``flow/post_cts.tcl`` moves
the clock gates up one level, joins the SRAM pins to leaf nets and repairs
timing with the SDC read again after ``set ::clock_tree_built 1``.

Tool lines::

  clock controller occ_dsp at 699.9 631.1
  clock controller occ_fec at 1247.5 599.1
  clock controller occ_ring at 959.6 893.5
  clock trunks: 27 nets
  [INFO CTS-0011]  Clock net "dsp_clk_regs" for registers has 2211 sinks.
  [INFO CTS-0010]  Clock net "u_dsp/u_estimator/u_correlator/result_clk" has 169 sinks.
  clock gates lifted one level: 15
  clock pin fbuf1/u_mem/A_CLK on clknet_leaf_212_dsp_clk_regs, 224.0 um from its driver
  [INFO RSZ-0032] Inserted 429 hold buffers.

The trunks use ``sg13g2_buf_8`` every 300 um with a double width and spacing
rule on Metal4 and Metal5; the tree builder gets ``-clk_nets`` with the
three mux outputs, the three trunk ends (the controllers' own flops) and the
fifteen clock gate outputs, and used ``sg13g2_buf_16`` throughout.

Timing after the tree (placement parasitics, slow corner, propagated clocks):

======== ============= ============= ============= ==============
mode     clk_dsp WNS   clk_fec WNS   clk_ring WNS  worst hold
======== ============= ============= ============= ==============
func     -0.046        +1.105        +15.103       +0.070
capture  -0.046        +1.105        +15.103       +0.070
shift    +6.393        +8.722        +37.740       -0.164 (scan_clk)
======== ============= ============= ============= ==============

Insertion delay and skew from ``scripts/check_clocks.tcl`` (flops, gated
registers and SRAM clock pins, placement parasitics):

===== ======= ============= ========= =====================================
mode  domain  insertion ns  skew ns   earliest / latest sink
===== ======= ============= ========= =====================================
func  dsp     3.341         0.889     shadow weight (gated) / correlator ``x0_read``
func  fec     3.690         1.120     ``u_status_fec`` snapshot (gated) / ``u_rst_fec`` sync
func  ring    3.532         0.359     ``u_status_fec`` copy (gated) / ``u_rst_ring`` sync
shift dsp     3.343         0.889
shift fec     3.493         1.120
shift ring    3.081         0.359
===== ======= ============= ========= =====================================

Capture equals func. Every domain misses the skew limit of 0.6 ns except the
ring, and fec and ring miss the 3.5 ns insertion limit in func.

Diagnosis. The path to a ``clk_dsp`` leaf is: port and trunk 0.56 ns, the
controller's gate and mux 0.93 ns (``occ_dsp/u_mux/u_mux/X`` at 1.49 ns, the
plan allows 0.6), then 14 levels of ``sg13g2_buf_16`` in the tree builder's
H-tree, 1.74 ns (the plan allows 1.2). The gated registers are early, not
late as the plan expected: with ``-clk_nets`` the gate outputs get their own
shallow trees (one or two levels), and lifting the gates one level made them
earlier still (a trial without the lift gave 0.780 ns of skew for dsp and
1.021 ns for fec). Setting the clocks propagated before the tree builder made
no difference (its latency balancing reports "No paths found" and inserts no
delay buffers). The fec root sits at the west end of the east band, about
1,700 um of trunk from the pin.

Next steps, not run: drop the gate lift and pad the gated branches to the
free ones (delay buffers below each gate, or ``insert_buffer`` on their
leaves), give the H-tree fewer levels (larger ``-sink_clustering_size`` at
the leaves is barred by the fanout limit, so a larger buffer distance), and
move ``occ_fec`` to the centre of its registers.

On the routed database with extracted parasitics the figures are: func dsp
insertion 3.249 ns, skew 0.842 ns (latest ``fbuf0/u_mem/A_CLK``); fec 3.271 ns
and 0.909 ns; ring 3.155 ns and 0.267 ns. Dsp and fec still miss the skew
limit.
