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

SIGNOFF_RESULTS
