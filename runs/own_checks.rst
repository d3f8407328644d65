Own layout checks
=================

Three scripts hold the layout to the targets that the sign-off command does
not measure. Each exits 1 when an item fails. Each was seen to fail on a bad
input before it was trusted.

check_clocks.tcl
----------------

Insertion delay (port to flop or SRAM clock pin, limit 3.5 ns) and skew
(limit 0.6 ns) of each controller's tree in func, shift and capture at the
slow corner, with flops, gated registers and SRAM clock pins counted. Sinks
are grouped by the controller that drives them, traced through buffers and
clock gates. It reads ``CHECK_SPEF`` when given and estimates placement
parasitics otherwise.

Bad input: the database straight after the tree builder, before the SRAM clock
pins are joined again. The script stops with::

  FAIL unclocked sink fbuf0/u_mem/A_CLK

On ``4_cts.odb`` it fails eight of nine items (see ``clock_tree.rst`` for the
figures); only the ring tree in shift passes.

check_flow.tcl
--------------

The CI check of the placed database: constraints that match nothing (the
warnings of ``read_sdc``), ``check_setup -verbose`` for unconstrained
endpoints, unclocked registers, loops and generated clocks, each macro inside
the core, fixed, on the grid and free of overlaps, every supply pin on a net,
and ``check_power_grid`` on VDD and VSS.

On place-6 it failed two items, both real::

  FAIL check_setup clean              27 lines
       Warning: There are 26 unconstrained endpoints.
         scan_out[0] ... scan_out[9]
         occ_dsp/u_occ_sel_sync/meta[0]$_DFF_PN0_/D ... (six, all test_occ_sel)
         u_rst_ring/u_sync/meta$_DFF_PN0_/SCD ... (ten, the first flop of each chain)
  FAIL supply pins connected          4472 open
       place7075/VDD open

The scan ports are now false paths outside shift (see ``scan_chains.rst``).
The open supplies belong to the cells that placement repair adds after the
floorplan's ``global_connect``; ``flow/connect_supplies.tcl`` connects them
after detailed placement. The ``test_occ_sel`` synchronizer inputs carry only
a ``set_max_delay`` from an input without a delay, which OpenSTA counts as
unconstrained. That item is open. Both grids passed ``check_power_grid``.

check_floorplan.tcl
-------------------

The earlier floorplan checks (outline, utilization, SRAM pairs, keep-outs,
pin sides, TopMetal2, scan replacement, region density) gained two items:
placed cells against the planned 32,000 (within 10%), and the ten chains,
traced from each ``scan_out`` back through buffers to its ``scan_in``, with
every flop a scan flop of the chain's domain, ``SCE`` on ``scan_en``, no
controller flop and no synchronizer first stage at the end.

Bad input: the placement from before the stitching (``scan_out`` still on
the RTL's tie cells)::

  FAIL scan chain 0 in dsp                broken after 0 flops at hermippe_demod (sg13g2_tielo)
  FAIL every scan flop on a chain         0 of 3345

On place-6 every chain passes (3,345 of 3,345 flops), every region is below
70% (west band 53.6%, east band 44.0%, centre column 34.9%), and the placed
cell count fails::

  FAIL placed cells within 10% of plan    39635 against 32000

That is a miss of the planned size at ``EQ_TAPS`` 2 and stays in.
