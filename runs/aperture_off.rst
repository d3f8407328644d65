ECO ``aperture_off`` (runs apoff-1 to apoff-3)
==============================================

Release 1.1 adds ``AP_OFF`` (``CONTROL`` bits 7:4) as a functional ECO on the
final layout of release 1.0, the database after the timing ECO (flow variant
``eco``). The RTL, model, testbench and test vectors change only through the
patches in ``eco/aperture_off``, which ``make aperture-off-source`` applies to
a copy under ``build/aperture_off/src``. ``make aperture-off`` synthesizes the
copy with the frozen script and settings, dumps both synthesized netlists and
runs ``eco/aperture_off/eco.tcl`` on the routed database. The stock final
steps then report and stream it as flow variant ``aperture_off``.

The runs below used a build whose stages from synthesis to the timing ECO
were copied from ``full-7``. In that build ``make`` ran the timing ECO again,
and its final netlist and DEF were identical to ``full-7``'s (``cmp``). No
clean ``make signoff`` of both releases has run yet (``signoff/pending``).

.. image:: aperture_off.png

The ECO's 95 cells (green, each drawn as a 16 um square) lie in the ring
node and configuration area north of the centre column and along the input
registers at the west edge.

Predicted and obtained counts
-----------------------------

The plan expected 40 to 120 cells added and a few tens removed. The netlist
patch of apoff-3 gives these counts before any repair:

============================================== =====
netlist patch                                  cells
============================================== =====
registers (ring, held bus, dsp copy)           12
tie cells for the held bus's reset pins        4
next-state cones of the ring and copy bits     27
``x_ok`` cone, copied                          3
widened compare and ``req`` toggle             10
``CONTROL`` read bits 7:4                      7
aperture selects                               4
total added                                    67
removed (``smp_valid`` buffers, one inverter)  11
============================================== =====

Repair then added 17 buffers in 11 nets with too many loads and 11 hold
buffers, for 95 cells added and 148 nets routed again. No start cell was
resized or moved.

apoff-1: synthesized cones copied
---------------------------------

The first script copied the synthesized fan-in cones of ``req``,
``pending``, the held bus's clock gate enable and the ``CONTROL`` read bits,
stopping at registers and ports::

   eco: cone of u_cfg_dsp/req$_DFFE_PN0P_/D, 113 cells
   eco: cone of u_ring_node/u_read_value/q\[4\]$_DFF_PN0_/D, 33 cells
   eco: 225 cells so far, after the cones of 8 endpoints
   eco: 425 cells removed

Synthesis had rebuilt the whole 35-bit compare into the cones of ``req`` and
``pending``, so each cone brought about 110 gates, and a gate of the layout
with the same cell on the same nets served only 51 times. The sweep also took
the clock tree's 277 dummy loads, which have no loads of their own. The run
was stopped before placement.

The compare is now widened by hand. A transfer starts on the old ``start``
or when the four new bus bits differ from ``AP_OFF`` while ``req`` equals the
acknowledgement and the partner is out of reset. ``req``'s next state is
inverted exactly when only the new term starts a transfer, and ``pending``
is left as it is, because while it is set the compare does not count. The
read bits take the old register value or ``AP_OFF`` when byte 1 is 0x01.
``equiv`` against the resynthesized netlist proves both. Cells without loads
at the start are no longer swept.

apoff-2: routed, with two faults
--------------------------------

apoff-2 routed clean, but sign-off found two faults::

   ERROR equiv  ... Cannot add cell `\aperture_off_select_0' because a signal
                with the same name was already created
   FAIL  parasitics  4 of 43833 loaded nets have no or partial parasitics
   FAIL  electrical  port_buffers: 4 ports meet logic with no buffer or pad
                between: ring_in_data[1], ring_in_data[2], ring_in_data[3],
                ring_in_valid

The select gates had the names of their nets, which the netlist readers and
the SPEF reader cannot tell apart. The ring ports' nets reach their input
buffers through a hold delay cell, so the script found no single buffer and
tapped the port net itself. The select gates are now named
``aperture_off_select_gate_k``, and a port is tapped behind its buffer or
hold delay cell. The script stops if a port has neither.

apoff-3: the release 1.1 layout
-------------------------------

The twelve registers joined sibling leaves with room under the fanout limit
of 8, so no leaf buffer was needed::

   eco: u_cfg_dsp/u_bus/q\[31\]$_DFF_P_ clocked by clk_balance_net_ring_5089567 (4 sinks)
   eco: u_cfg_dsp/u_copy/q\[31\]$_DFF_PN0_ clocked by clk_balance_net_dsp_4339492 (4 sinks)
   eco: u_ring_node/ap_off\[0\]$_DFFE_PN0P_ clocked by clk_balance_net_ring_3249383 (3 sinks)
   eco: 64 input gate selects moved
   eco: dsp chain lengths 0 346 1 347 2 347 3 347 4 347 5 347 6 347 7 347, 4 registers join chain 0
   eco: chains now 9: 196, 0: 350
   [INFO RSZ-0038] Inserted 17 buffers in 11 nets.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco: 0 start cells resized
   eco: 95 cells added, 11 removed
   eco: 148 nets to route
   [INFO ANT-0002] Found 0 net violations.

The script is one stage of about 25 minutes and saves only its final
database, so a change to it reruns every step of the ECO. It opens the
incremental global route on the start database before the netlist edits
(``global_route -start_incremental``), and the router takes the changed nets
from that session. Split into stages that restart from saved databases, the
script would route them differently and give another layout than the one
signed off, and it is therefore kept whole.

Sign-off of apoff-3
-------------------

``signoff run signoff/demod_aperture_off.toml --record`` on apoff-3's build
gave, in 62 minutes (the DRC deck alone took 3,668 s)::

   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       7 of 7 items passed, 175 s
           note: placement: frozen.except allows 11 changes
           note: clock_tree: frozen.except allows 12 changes
   PASS  electrical   28 of 28 items passed, 239 s
   PASS  slack        57 of 57 items passed, 249 s
   PASS  drc          3 of 3 items passed, 3668 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 180 s
   SIGNOFF PASS demod_aperture_off: 31 passed; not applicable: rebuilt, levels, record

============== ====== ==========
frozen figure  target apoff-3
============== ====== ==========
cells_added    250    95
cells_removed  100    11
cells_resized         0
cells_moved           0
nets_rerouted  1,000  221
============== ====== ==========

The script routed 148 nets again, and the router touched 73 more of their
neighbours, which ``nets_rerouted`` counts. The ECO's route report is empty
(0 router violations). The incremental global route reports no overflow
figure.

Before and after, both from sign-off on the extracted layout (release 1.0
from ``full-7``):

=========================================== ===================== =====================
figure                                      release 1.0 (full-7)  release 1.1 (apoff-3)
=========================================== ===================== =====================
placed cells (sign-off's count)             43,786                43,877
cell area                                   664,774 um2           666,416 um2
setup, func and capture, slow               +0.351 ns             +0.171 ns
setup, shift, slow                          +2.705 ns             +2.701 ns
hold, func and capture, fast                +0.130 ns             +0.133 ns
hold, shift, fast                           +0.128 ns             +0.131 ns
insertion delay dsp, fec, ring (func)       3.018, 3.278, 3.118   3.023, 3.280, 3.165
skew dsp, fec, ring                         0.352, 0.322, 0.215   0.351, 0.322, 0.230
static IR drop                              0.145%                0.145%
power on the workload                       80.8 mW               80.9 mW
wire length                                 1,823,060 um          1,844,215 um
=========================================== ===================== =====================

The worst setup path is new: ``smp_valid`` through its input buffer, the
aperture select gate, a repair buffer and an input gate to
``u_dsp/u_smp_in/x[3]``. Before the ECO ``smp_valid`` reached the input gates
through a buffer tree that placement had built. The port's budget of 3.0 ns
leaves 0.171 ns at the slow corner. Every other limit of level ``demod``
holds in every mode at every corner.

Own checks on apoff-3 (``make check-clocks``, ``make final-sims``,
``check_floorplan.tcl`` on the final layout) all passed:

================================= ===================================================================
check                             result
================================= ===================================================================
floorplan and scan targets        all passed; chains of 350, 347 (seven), 397 and 196 flops, 3,372 of 3,372 scan flops on a chain
insertion delay and skew          all passed in func, shift and capture (figures above; shift 2.721, 2.956, 2.850 ns)
scan shift                        122 checks passed
test view capture                 66, 59 and 59 checks passed, the altered procedures and the other SRAM fill failed as they must
four-state                        51,389 (synthesized), 34,624 (final) and 34,629 (final, resets from time zero) passed
controller                        538,283 and 538,278 checks passed
hand-off views (``make views``)   18 SDC read-backs passed; 9 of 9 view comparisons within 25 ps, largest 12.8 ps
================================= ===================================================================

The release run, ``signoff run signoff/demod_aperture_off.toml --release``,
then ran on the same build and compared it with the record just written::

   PASS  mutants      2 of 2 items passed, 485 s
           note: survivor 13 (all): ... clk inverted at pin A_CLK of fbuf1.u_mem
           note: survivor 107 (control): ... in the logic of u_framer.misses
   PASS  faults       3 of 3 items passed, 186 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS demod_aperture_off: 32 passed; not applicable: rebuilt, levels

At the release bars the design's bench alone counts: 29 of 30 and 19 of 20,
with 13 caught only by the extra bench's frame buffer monitor and 107 the
framer's ``misses`` mutant argued equivalent in release 1.0. Release 1.0's
views were built again from the same build (``make views RELEASE=1.0``) and
passed.

The uninterrupted ``make signoff`` of both releases from a clean checkout,
and the release runs of both configurations on its build, came afterwards as
run ``full-8`` (``runs/release_1_1.rst``), which reproduced this layout
exactly.
