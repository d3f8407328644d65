Hermippe-DEMOD integration notes
================================

Hermippe-DEMOD is a flat hard block (top module ``hermippe_demod``) in IHP
SG13G2. It sits between the ADC capture block on its west edge and the LDPC
decoder on its east edge, and it is node 5 of the register ring, which enters
and leaves on its north edge. It has three functional clock domains, each
behind a clock controller of its own, eight SRAMs and ten scan chains. Ports,
registers and port timing budgets are given in the Hermippe-DEMOD interface
document.

Hand-off views
--------------

The views of level ``demod`` are written to ``build/views`` from the final
database of its timing ECO. The integrator rebuilds them with ``make views``
after ``make signoff``. The corners are slow (1.08 V, 125 C), typ (1.20 V,
25 C) and fast (1.32 V, -40 C). The SRAM timing of the fast corner is
characterised at -55 C, the nearest corner that the PDK provides for the
macros.

The field ``AP_OFF`` (bits 7:4 of ``CONTROL``) removes apertures from the
combination (Hermippe-DEMOD interface document, section Removing apertures).
Releases 1.0 and 1.0.1 do not have it. It changes no port, pin, clock or
budget.

=============== ============================================================== =============== ==================== ============================================================================================================
view            file                                                           corner          mode                 check
=============== ============================================================== =============== ==================== ============================================================================================================
layout          ``hermippe_demod.gds``                                         n/a             n/a                  DRC and LVS of the sign-off run
abstract        ``hermippe_demod.lef``                                         n/a             n/a                  none of its own, written from the database that the sign-off run checked
netlist         ``hermippe_demod.v``                                           n/a             all                  equivalence with the RTL, LVS and the testbench runs of the sign-off run
parasitics      ``spef/<corner>.spef``                                         slow, typ, fast all                  the sign-off run's own extraction, read by the flat timing that the Liberty views are compared with
port timing     ``lib/hermippe_demod_func_<corner>_max.lib`` and ``_min.lib``  slow, typ, fast func, capture        port slacks and insertion delays compared with flat timing
shift timing    ``lib/hermippe_demod_shift_<corner>_max.lib`` and ``_min.lib`` slow, typ, fast shift                scan ports against ``scan_clk``, compared with flat timing
constraints     ``sdc/hermippe_demod_<mode>_<corner>.sdc``                     slow, typ, fast func, shift, capture read back in OpenSTA on the final netlist, with no unconstrained endpoint and no object that matches nothing
test procedures ``hermippe_demod.stil``                                        n/a             shift, capture       drives the final netlist in the scan shift and STIL capture simulations
=============== ============================================================== =============== ==================== ============================================================================================================

The Liberty views are written without the block's environment. Their arcs
contain no driving cell at the inputs and no load at the outputs, so the
chip's drivers and loads apply at the ports. They carry the block's 5%
on-chip variation in their delays, so the chip reads the ``max`` view with
``read_liberty -max`` and the ``min`` view with ``read_liberty -min`` and
applies no derate of its own to the block's arcs.

The views are characterised for one transition at the clock pins, and their
clock tree paths, clock-to-output arcs and input checks already contain the
delay of the block's tree for that edge. The chip must therefore drive
``clk_dsp``, ``clk_fec``, ``clk_ring`` and ``scan_clk`` with a transition
inside the window below, measured between 20% and 80% of the supply as the
kit's Liberty and the views define it. Every clock pin of the views carries
the upper end as its ``max_transition`` (``scan_clk`` in the shift views
only, since it is no clock in func).

====== ================================ ======================== ===============================
corner transition at the pin (20-80%)   characterised (10-90%)   tree earlier at the lower end
====== ================================ ======================== ===============================
slow   60 ps to 80 ps                   80 ps (107 ps)           at most 12 ps
typ    38 ps to 50 ps                   50 ps (67 ps)            at most 7 ps
fast   23 ps to 30 ps                   30 ps (40 ps)            at most 4 ps
====== ================================ ======================== ===============================

The upper end is the transition that ``sg13g2_buf_8``, the clock driver
that the port budgets assume, gives at the heaviest clock pin (``clk_fec``,
72 fF at slow with the block's own wire), rounded up to the next 10 ps for
the chip's wire. The 10-90% figure assumes a linear edge. A sharper edge
makes the block's tree earlier than the views give, by about 0.57 ps per ps
of transition at slow, so the window ends at three quarters of the
characterised value, where the tree is earlier by the amount in the last
column. That stays inside the 25 ps within which the views were compared
with flat timing. Note that ``sg13g2_buf_8`` placed right at ``clk_dsp``
gives only 55 ps at slow (33 ps at typ, 21 ps at fast), below the window, so
the chip's clock net to that pin must be slowed by its wire or a smaller
driver. The comparison with flat timing, its tolerance and the differences found are recorded in
``runs/views.rst``, as are the outcomes of the SDC read-back and of the scan
shift simulation against the STIL file.

In the mode SDCs of the flow, every port delay counts from the mean clock
arrival at the block's registers, which a script measures on the layout while
the constraints are read. The stand-alone SDC of a mode replaces each such
reference with its latency written as a number, so it reads in any STA tool
without the project's scripts. Since the latencies differ by corner, each
mode has one file per corner.

The STIL file (IEEE Std 1450-1999) holds the signal groups, the test setup,
the load and unload procedure, one capture procedure per clock controller and
the ten scan chains with their lengths. It is generated from the final
database, so it follows the chain order that the flow stitched.

Placement and pins
------------------

=============================== ====== ===================================================== =========
ports                           edge   place                                                 layer
=============================== ====== ===================================================== =========
``smp_data``, ``smp_valid``     west   within 80 um of mid-height                            Metal3
``dec_*``                       east   within 60 um of mid-height                            Metal3
``ring_*``                      north  within 50 um of the middle                            Metal2
clocks, resets, test and scan   west   between the south window bank (``xbank1``) and the    Metal3
                                       top of ``ybank1``, near the southwest corner
``VDD``, ``VSS``                none   stripes over the whole block                          TopMetal1
=============================== ====== ===================================================== =========

The outline and the exact pin positions are those of the LEF. Signals are
routed on Metal2 to Metal5 and the supply grid uses TopMetal1, so TopMetal2
is the only layer free for the chip over the block. The clock, reset and test
pins are placed to face the chip's clock pads.

Clocks
------

========== ================== ========================================================
clock      period             source
========== ================== ========================================================
clk_dsp    7.518 ns (133 MHz) chip clock, also clocking the ADC capture block's sample port
clk_fec    10 ns (100 MHz)    clock of the LDPC decoder
clk_ring   40 ns (25 MHz)     clock of the register ring
scan_clk   40 ns (25 MHz)     tester, used in shift only
========== ================== ========================================================

The functional clocks are asynchronous to each other, and every crossing
between them ends in a synchronizer inside the block. No balancing between
the block's clock pins is needed. The block's timing allows a setup
uncertainty of 3% of each period and 50 ps for hold, with each clock pin
driven as by ``sg13g2_buf_8``. Jitter and skew beyond that must be taken from
the port budgets.

Each clock reaches its registers through the block's clock controller. The
insertion delay from a clock pin to any register or SRAM clock pin must not
exceed 3.5 ns at the slow corner in any mode. The port budgets count from the
mean clock arrival at the block's registers, not from the clock pin. A chip
register that exchanges data with the block must therefore be balanced
against the block's clock pin plus the block's insertion delay. The chip
should balance against the measured insertion of each domain, since 3.5 ns
is only an upper bound. The layouts of run ``full-16b`` (release 1.3.4) give,
at the slow corner with the sign-off extraction and a 5% late derate
(``make check-clocks``), in ns:

================ ============== ============== ============== =============
level            ``clk_dsp``    ``clk_fec``    ``clk_ring``   mode
================ ============== ============== ============== =============
``demod``        3.170, 0.422   3.278, 0.183   3.104, 0.368   func, capture
``demod``        2.859, 0.422   2.959, 0.183   2.831, 0.368   shift
``demod_150``    3.139, 0.437   3.088, 0.236   3.144, 0.315   func, capture
``demod_150``    2.850, 0.437   2.792, 0.236   2.785, 0.315   shift
================ ============== ============== ============== =============

Each cell gives the largest insertion delay and the skew of that domain's
tree. The values that the Liberty views carry are compared with flat timing
in each level's views (``make views``).

Resets
------

The three resets are active low. Each asserts asynchronously in its own
domain and is released through a two-flop synchronizer, so neither edge has a
timing relation to any clock. The other domains take it as a partner reset on
their clock edges, so all three clocks must run while a reset is held. The
resets may be asserted and released in any order.

============== =========== =============================== ============================================ ========================================
reset          minimum low ports that go idle              other domains                                configuration
============== =========== =============================== ============================================ ========================================
``rst_dsp_n``  120 ns      ``smp_data`` and ``smp_valid``  The reader abandons its codeword,            The dsp copy holds the defaults during
                           are ignored. Sample numbering   ``dec_valid`` falls within two ``clk_fec``   the reset. The ring registers keep their
                           restarts at the release.        cycles and the queue is emptied. ``STATUS``, values and are sent again in whole when
                                                           ``DROP_COUNT`` and ``LOSS_COUNT`` read 0     the reset ends.
                                                           until the first snapshot after the reset.
``rst_fec_n``  120 ns      ``dec_valid``, ``dec_sop`` and  The deinterleaver drops its codeword and the The fec copy holds the default during
                           ``dec_data`` go low at once.    queue is emptied. The framer keeps its       the reset and is sent again when the
                           ``dec_ready`` is ignored.       state, and the next codeword starts at the   reset ends.
                                                           next marker. ``CW_COUNT`` reads 0.
``rst_ring_n`` 120 ns      ``ring_out_valid`` and          The datapath and the decoder port keep       The ring registers return to their reset
                           ``ring_out_data`` go low at     running, with the configuration copies at    values and ``EVENT`` clears. The
                           once. Input bytes are ignored,  their defaults. The counters of the dsp and  configuration must be written again over
                           so packets for every other node fec domains are not cleared.                 the ring.
                           are lost while the reset is
                           held.
============== =========== =============================== ============================================ ========================================

In ``shift`` and ``capture`` the synchronizers are bypassed and each reset
acts straight from its pin.

Tester protocol
---------------

================= ============= =========== ======================================================
mode              ``test_mode`` ``scan_en`` registers of each domain are clocked by
================= ============= =========== ======================================================
``func``          0             0           ``clk_dsp``, ``clk_fec``, ``clk_ring``
``shift``         1             1           ``scan_clk``
``capture``       1             0           two pulses of the functional clock of the domain that ``test_occ_sel`` selects
================= ============= =========== ======================================================

Every clock controller takes ``test_mode``, ``scan_en`` and ``test_occ_sel``
through two-flop synchronizers on its functional clock, so ``clk_dsp``,
``clk_fec`` and ``clk_ring`` must run at their functional periods through the
whole test. The clock switches are glitch-free only under the following
sequence:

#. The test setup asserts the resets for at least 120 ns with ``test_mode``
   low, releases them and then raises ``test_mode`` with ``scan_en`` low.
#. ``test_mode`` changes only while ``scan_en`` is low.
#. ``scan_en`` changes only while ``scan_clk`` is low, and rises no earlier
   than 320 ns after ``test_mode`` rose.
#. ``test_occ_sel`` changes only while ``scan_en`` is high, at least 320 ns
   before ``scan_en`` falls, and then holds until ``scan_en`` rises again.
#. In shift, ``scan_clk`` runs with a period of at least 40 ns, and chain
   ``c`` is loaded from ``scan_in[c]`` and unloaded at ``scan_out[c]``.
#. For capture, ``scan_en`` falls with ``scan_clk`` low and stays low for at
   least 320 ns, which covers the synchronizers, the arming and both pulses at
   ``clk_ring``. ``scan_clk`` stays low throughout.

The resets must be held high in shift and capture unless a pattern tests
them.

The pattern generator must treat each clock controller as the source of its
domain's capture clock. The capture clocks are internal pulses, not pin
clocks, and the tester does not pulse ``clk_dsp``, ``clk_fec`` or ``clk_ring``
to capture. Exactly one domain captures in a pattern, as selected by
``test_occ_sel`` (01 dsp, 10 fec, 11 ring, 00 none), and it receives exactly
two pulses at its functional period. Paths that cross between domains are
therefore not tested by scan. The controllers' flops and the SRAMs are not on
the chains. The SRAM enables are forced off while ``scan_en`` is high, but
the macros can be read in capture, so their outputs must be treated as
unknown. The assignment of chains to domains is given in the interface
document.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. The SRAM
supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to them inside the
block. The supply pins are the block's TopMetal1 stripes, which run
north-south across the whole block, 2.2 um wide with a ``VDD`` and ``VSS``
pair every 75.6 um. The chip's grid on TopMetal2 crosses them and joins them
by ``TopVia2``, and TopMetal2 is left free over the whole block for it.

The static IR drop within the block is held to 3% of the supply per rail,
with the block fed at its TopMetal1 stripes. This is the block's share only.
The drop in the chip's grid and the package comes on top and must be covered
by the chip's budget. The IR drop and the power of the sign-off run are given
in the results table of the README and in ``runs/signoff.csv``.

Speed grade 150
---------------

Level ``demod_150`` is the same block for the 75 MBd part of the family,
with ``clk_dsp`` at 6.667 ns (150 MHz). It is a separate layout
in the same outline, with the pins, SRAM places, supply stripes, clock
structure, scan chains and tester protocol of level ``demod``, so it drops
into the same place of the chip. These items differ for the integrator:

* ``clk_dsp`` and the ADC capture block's sample port run at 6.667 ns. The
  sample port keeps its 3.0 ns budget outside the block, and the other port
  budgets are unchanged in ns. The setup uncertainty of ``clk_dsp`` is
  0.200 ns.
* The views are written by ``make grade-150-views`` into
  ``build/views_150``, from the grade's final layout after its timing ECO,
  with the same files, corners and checks as above. The clock-pin transition
  window is the one above.
* The capture procedure of the ``dsp`` domain in the STIL file pulses
  ``clk_dsp`` at 6.667 ns, and the tester's ``dsp`` waveform table has that
  period.
* Figures that count ``clk_dsp`` against another clock move: the first
  sample that a removed aperture zeroes after a write or after
  ``rst_dsp_n``, and the frame length in ``clk_fec`` cycles (interface,
  section Speed grade 150). Software that waits for ``AP_OFF`` to take
  effect waits the same two ``clk_ring`` cycles.
* The layouts of the two levels are not interchangeable at the cell level,
  so an ECO made on one does not apply to the other.
