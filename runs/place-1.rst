place-1: first placement of the full design
===========================================

RTL at commit 62052cc (``EQ_TAPS`` 2), flow through detailed placement with
scan flops swapped in, slow corner, 5% on-chip variation, ideal clocks.

The run set ``EQ_TAPS``. Hierarchical synthesis gave 37,273 cells without the
2,035 synthesis buffers at two taps and 44,627 at three, so two taps is the
setting nearest the planned 32,000 placed cells and still misses it
(``doc/specification.rst``, Size).

========== ============================ ==============================
clock      global placement WNS / TNS   detailed placement WNS / TNS
========== ============================ ==============================
clk_dsp    -0.716 / -14.38 ns           -0.658 / -13.94 ns
clk_fec    +1.41 ns                     +1.39 ns
clk_ring   +15.75 ns                    +15.78 ns
========== ============================ ==============================

All 45 failing endpoints were correlator accumulators. The worst path ran
from ``u_correlator/g_aperture[3].op_c[5]`` to ``g_aperture[1].acc_i[20]``,
a 6 x 7 multiply, the three-product combination and the 21-bit accumulate in
one cycle, about 45 logic levels. The fix was in the RTL: the correlator now
registers its two product terms before the accumulate (commit 72d9108).
The clk_dsp bound for this stage is -0.376 ns (5% of the period).

Other figures: core 1886.88 x 1179.36 um, 52.0% starting utilization and
56.9% after placement, 42,974 placed cells with 3,239 scan flops. Region
densities: west band 54.9%, east band 46.2%, centre column 36.5%, channels
12 to 30%; one 100 um bin of 172 at 73.8% beside the west end of
``ybank0``. ``check_power_grid`` passed on VDD and VSS. Hold at the fast
corner missed by up to 0.18 ns at SRAM inputs (``fbuf0`` ``A_DIN``), which
the repair after the clock tree is meant to fix.

Not checked in this run: scan chains (unstitched, so 6,478 endpoints were
unconstrained in the flow's own timer), clock tree, routing.
