Placement with the correlator product stage
===========================================

The correlator gained a product register stage, and the clock controller's
reset is ignored in test mode. ``make place`` was run on that RTL (commit
72d9108) with ``NUM_CORES=8``. Timing was read from ``3_place.odb`` at the
slow corner (1.08 V, 125 C) with the func SDC, 5% OCV, scan flops and ideal
clocks.

The first run (place-5) had no scan chains. The second (place-6) added the
stitching of ten chains after global placement (see ``scan_chains.rst``),
which put ``scan_en`` on every scan enable and lengthened the placement's
repair. Both runs meet the placement targets (``clk_dsp`` no worse than
-0.376 ns, ``clk_fec`` no worse than -0.5 ns).

======== ============= ============= ============= =========== ========
run      clk_dsp WNS   clk_dsp TNS   clk_fec WNS   clk_ring    cells
======== ============= ============= ============= =========== ========
before   -0.658        not recorded  not recorded  met         43,000
place-5  -0.099        -0.112        +1.461        +15.909     39,526
place-6  -0.331        -0.894        +1.452        +15.910     39,635
======== ============= ============= ============= =========== ========

The "before" row is the figure that the previous placement gave with the old
correlator, not a run of this record.

In place-6 five endpoints fail, all in the correlator, all launched by one
operand register that fans out to two apertures' products::

  Startpoint: u_dsp/u_estimator/u_correlator/g_aperture[3].op_c[2]$_DFF_PN0_
  Endpoint: u_dsp/u_estimator/u_correlator/g_aperture[3].term_q[12]$_DFF_PN0_
     0.669    0.669 ^ .../g_aperture[3].op_c[2]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
     0.469    1.138 ^ u_dsp/u_estimator/u_correlator/place8298/X (sg13g2_buf_4)
     ...      (15 xnor/xor levels of the 6 x 6 product, then the carry chain)
            7.282   data arrival time
            6.951   data required time
           -0.331   slack (VIOLATED)

The other four failing endpoints are ``term_q[12]`` and ``term_i[12]`` of
apertures 1 and 3 and ``term_q[11]`` of aperture 3, from the same start point
(-0.203 to -0.078 ns). The product itself fits the period once the clock tree
is built (see ``clock_tree.rst``), so no RTL change is asked for. The shared
operand register (``op_c``) is the place to split if the margin is wanted
back: one copy per aperture pair removes the buffer at 0.47 ns.

Hold at placement is -0.354 ns (SRAM inputs, ideal clocks) and is repaired
after the tree. Shift mode has no failing path at placement (``scan_clk``
+14.281 ns).
