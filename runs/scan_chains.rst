Scan chains
===========

``flow/scan_stitch.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``;
the skip-IO placement is skipped because the pins are placed with the macros,
so its hook would see unplaced cells). It finds each scan flop's domain by
tracing its clock net back through buffers and clock gates to the clock mux
of ``occ_dsp``, ``occ_fec`` or ``occ_ring``, cuts each domain into chains by
x position, and orders each chain in bands 40 um high. A synchronizer's first
stage is moved right before its second stage, so no chain ends on one. The
controllers' flops are plain flops and are not on any chain. Every ``SCE``
goes to ``scan_en``, and ``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode`` each get a port buffer (``scan_out`` loses the RTL's tie cell).

Tool lines from place-6::

  scan chain 0: dsp, 345 flops, ends on u_dsp/u_estimator/u_correlator/x0_read\[1\]$_DFF_PN0_
  scan chain 5: dsp, 345 flops, ends on u_framer/history\[4\]$_DFFE_PN0P_
  scan chain 7: dsp, 345 flops, ends on u_dsp/u_detector/diff_prev\[7\]$_DFF_PN0_
  scan chain 8: fec, 397 flops, ends on u_fec_reader/read_word\[126\]$_DFF_PN0_
  scan chain 9: ring, 188 flops, ends on u_ring_node/ring_out_data\[2\]$_DFF_PN0_

===== ======== ======== ==============================
chain domain   flops    ports
===== ======== ======== ==============================
0-7   clk_dsp  345 each ``scan_in[0..7]``, ``scan_out[0..7]``
8     clk_fec  397      ``scan_in[8]``, ``scan_out[8]``
9     clk_ring 188      ``scan_in[9]``, ``scan_out[9]``
===== ======== ======== ==============================

All 3,345 scan flops are stitched (no open ``SCD`` or ``SCE`` pin) and
``scan_en`` reaches 3,379 pins before buffering. The stitched placement lost
0.23 ns of ``clk_dsp`` slack against the unstitched one (see
``place_product_stage.rst``).

After stitching, check_setup in func listed the ten ``scan_out`` ports and
the first flop of each chain (its ``SCD`` from ``scan_in``) as unconstrained
endpoints. The SDC now gives both port groups a zero outside delay against their
chain's clock in func and capture, with a written reason, and keeps their
22 ns budgets in shift. The early sign-off run still fails these items
(``[0, 0] ns as written ... (max above 0)``), so this is open.

Not done: no shift simulation through the chains was run in this round, and
the chain ends were not passed through signoff's crossing check yet.
