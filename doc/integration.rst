Integration notes
=================

Hermippe-DEMOD is delivered as a hard block with its GDS, LEF, Liberty
timing views for the slow and fast corners, the final netlist, SPEF, and the
SDC of each mode. ``make views`` builds them from this repository. It was
run on the final layout of run ``full-3`` (the LEF, both Liberty views, the
netlist, SPEF, GDS and SDC were written). The Liberty views were written
from the func constraints, so the driving cell set on the clock ports is
part of every arc; a chip-level check of hold against the views should
allow for it. The views were not compared with flat timing.

Placement at the chip level
---------------------------

The sample port is on the west edge at mid-height, facing the ADC capture
block. The decoder port is on the east edge at mid-height. The register ring
enters and leaves in the middle of the north edge. Clocks, resets and test
pins are on the west edge near the southwest corner, next to the chip's clock
pads. Signal and clock pins are on Metal2 and Metal3. The block's supply pins
are its TopMetal1 stripes (``VDD`` and ``VSS``). TopMetal2 is free over the
whole block for the chip's grid, which joins the TopMetal1 stripes by
``TopVia2``.

Clocks
------

========== ========= ================================================================
clock      period    source
========== ========= ================================================================
clk_dsp    7.518 ns  chip clock pad, 133 MHz
clk_fec    10 ns     decoder clock, asynchronous to the others
clk_ring   40 ns     register ring clock, asynchronous to the others
scan_clk   40 ns     tester, used in shift only
========== ========= ================================================================

Each clock reaches its registers through the block's own clock controller.
The insertion delay from the clock pin to a register or SRAM clock pin is at
most 3.5 ns at the slow corner, and the chip must not expect the block's
registers to be clocked earlier than its pins.

Port timing
-----------

Port budgets assume the delays outside the block given below, counted from
the mean clock arrival at the block's port registers.

============================= ======== ==========================================
ports                         clock    delay outside the block
============================= ======== ==========================================
``smp_data``, ``smp_valid``   clk_dsp  3.0 ns input
``dec_*``                     clk_fec  4.5 ns input and output
``ring_*``                    clk_ring 20 ns input and output
``scan_in``, ``scan_out``     scan_clk 22 ns input and output (shift)
============================= ======== ==========================================

Every input is driven by the equivalent of ``sg13g2_buf_4`` and every output
sees 20 fF.

Test
----

The chip's tester sequences the test pins under the protocol of
``specification.rst`` (clock controllers and test modes). Ten scan chains run
from ``scan_in[c]`` to ``scan_out[c]``: chains 0 to 7 hold the ``clk_dsp``
domain, chain 8 the ``clk_fec`` domain and chain 9 the ``clk_ring`` domain.
The clock controllers' flops and the SRAMs are not on the chains, and the
SRAM enables are forced off while ``scan_en`` is high. The resets are taken
from the pins in both test modes.

Power
-----

The static IR drop within the block is held to 3% of the supply per rail,
with the block fed over its TopMetal1 stripes. The chip's grid adds its own
drop on top.
