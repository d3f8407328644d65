Test view and scan shift against it (test-view-1)
=================================================

The block's test view is a STIL procedure file (IEEE 1450),
``hermippe_demod.stil``, written from the final database by
``scripts/write_test_view.tcl`` in ``openroad -no_init -exit`` with
``TEST_VIEW_ODB`` (the database) and ``TEST_VIEW_DIR`` (the output folder).
The file states that it is generated and by which script. It holds every
signal port with its groups (functional clocks, resets, test controls,
``test_occ_sel``, scan inputs and outputs, data inputs and outputs), a 40 ns
shift table, one table for each functional clock at the period given in
``design.json``, the ``test_setup`` macro, the ``load_unload`` procedure,
one capture procedure per domain and the ten scan chains.

The generator traces each chain forward from ``scan_in[c]`` through buffers
and inverters to the ``SCD`` pin of the next scan flop, and takes the domain
of each flop from the controller that drives its clock, as the flow does.
It stops with an error when a chain forks, ends on another ``scan_out``,
changes domain, or when a scan flop is on no chain. This is a second trace,
independent of the backward trace in ``scripts/write_scan_netlist.tcl``.

Procedures
----------

The vectors keep to the tester protocol of the specification (Clock
controllers and test modes), with 320 ns guards and resets held low for
120 ns.

================ ================================================================================================
procedure        vectors
================ ================================================================================================
``test_setup``   All inputs low for 160 ns (resets asserted with ``test_mode`` low), resets released, ``test_mode`` raised with ``scan_en`` low, then 43 ``clk_dsp``, 32 ``clk_fec`` and 8 ``clk_ring`` cycles, one clock after the other.
``load_unload``  ``scan_en`` rises with ``scan_clk`` low, then the shift. ``scan_clk`` rises at 18 ns and falls at 38 ns, ``scan_in`` changes at 0 ns and ``scan_out`` is strobed at 16 ns.
``capture_dsp``  ``test_occ_sel`` = 01 with ``scan_en`` high, 43 ``clk_dsp`` cycles (323 ns), ``scan_en`` falls, 43 more cycles.
``capture_fec``  ``test_occ_sel`` = 10, 32 ``clk_fec`` cycles (320 ns) on each side of the fall of ``scan_en``.
``capture_ring`` ``test_occ_sel`` = 11, 8 ``clk_ring`` cycles (320 ns) on each side of the fall of ``scan_en``.
================ ================================================================================================

Each capture procedure first applies the data inputs and strobes the data
outputs in the 40 ns table. The functional clocks rise at a quarter and fall
at three quarters of their period. Their pulses at the pins are the
controllers' reference. The two capture pulses are made inside the selected
controller, one functional period apart, on the fourth and fifth rising edge
after the fall of ``scan_en`` (one edge later if the synchronizer first sees
the old value), and the file gives them as annotations, not as pin clocks.
Only the selected controller matches ``test_occ_sel``, and only its clock
runs in the capture.

Chains of the final database (``eco/6_final.odb``)::

  chain 0: dsp, 346 cells, inversion 0, ends on u_dsp/u_estimator/u_correlator/x0_read[12]$_DFF_PN0_
  chain 8: fec, 397 cells, inversion 0, ends on u_fec_reader/read_word[126]$_DFF_PN0_
  chain 9: ring, 188 cells, inversion 0, ends on u_ring_node/ring_out_data[2]$_DFF_PN0_
  scan flops 3360, all on chains

===== ====== ====== ================================================
chain domain length last cell
===== ====== ====== ================================================
0     dsp    346    ``u_dsp/u_estimator/u_correlator/x0_read[12]``
1     dsp    347    ``u_dsp/u_estimator/u_correlator/xr_q[16]``
2     dsp    347    ``u_dsp/u_estimator/u_window_writer/x0_ren``
3     dsp    347    ``u_dsp/u_estimator/u_correlator/x0_read[35]``
4     dsp    347    ``u_dsp/u_estimator/u_correlator/x0_read[51]``
5     dsp    347    ``u_framer/position[6]``
6     dsp    347    ``u_framer/history[14]``
7     dsp    347    ``u_framer/history[1]``
8     fec    397    ``u_fec_reader/read_word[126]``
9     ring   188    ``u_ring_node/ring_out_data[2]``
===== ====== ====== ================================================

No chain inverts. The chains hold 3,360 scan flops, 15 more than in
``scan_chains.rst``, which was on an earlier RTL.

Scan shift against the file
---------------------------

``scripts/run_scan_sim.sh`` now takes the chains from a STIL file, given by
``--stil FILE`` or ``SCAN_STIL``. Without one it writes a file from the same
database with the generator. The database is given by ``--odb FILE`` or
``SCAN_ODB`` (a bare argument ending in ``.odb`` still works), and without one
the newest of ``eco/6_final.odb`` and the ``base`` stages is taken. A named
database or STIL file that is missing stops the run with status 1.

``tests/scan/read_stil.py`` reads ``ScanStructures`` (ports, ``ScanLength``,
``ScanInversion``, the domain annotation and the ordered ``ScanCells`` with
their ``!`` marks) and stops when a listed cell is not a scan flop of the
netlist. The testbench shifts with the length and inversion of the file, and
checks each chain of the file against the database trace.

A third run checks the order, with the functional clocks stopped. With
``L`` the longest chain (397), it makes 12 loads of ``L`` shifts, and the
cell at position ``k`` from ``scan_in`` of chain ``c`` receives bit ``b`` of
``Lc + k`` in load ``b``. Its ``Q`` pin is
read through a hierarchical reference after each load, so over the 12 loads
every cell spells the chain and position it really holds, which must be the
ones it is listed at. A swap of two cells, within a chain or between chains,
changes at least one bit of both.

============ ===== ===============================================================================
check        count condition
============ ===== ===============================================================================
file chain   10    Exactly one chain of the file starts at ``scan_in[c]``, and it ends at ``scan_out[c]``.
file length  10    ``ScanLength`` equals the number of ``ScanCells``.
length       10    ``ScanLength`` equals the traced length.
inversion    10    ``ScanInversion`` equals the traced parity.
domain       10    The domain annotation is dsp for chains 0 to 7, fec for 8 and ring for 9.
cell count   1     The file lists as many cells as the database has scan flops.
order        10    Every cell of the chain holds the chain and position it is listed at.
============ ===== ===============================================================================

These come on top of the 61 checks of the trace and the shift, whose shift
checks now use the length and inversion of the file.

Result
------

The file and the run were made on the ECO'd final database of an existing
build of the final layout (``eco/6_final.odb``, called ``$ECO`` below)::

  TEST_VIEW_ODB=$ECO TEST_VIEW_DIR=build/views openroad -no_init -exit scripts/write_test_view.tcl
  bash scripts/run_scan_sim.sh --odb $ECO --stil build/views/hermippe_demod.stil

The run on ``eco/6_final.odb`` with the file written from it passed 122
checks and failed none, in 292.96 us of simulated time and 3 min 6 s (two
earlier runs, before the chain number was added to the position code, took
2 min 34 s and 3 min 0 s). Before the order run was added it took 82 s on
the same database. Every chain shifted at its listed length in both shift
runs, and every cell was found at its listed chain and position.

Without ``--stil`` the script writes the file from the database it is
given. On ``base/3_place.odb`` of the same build this gave the same chains,
cell for cell, and 122 passed checks with the earlier, position-only code.

A failing file
--------------

A copy of the file was altered in two places: ``ScanLength`` of chain 9 set
to 187 (188 cells are listed), and cells 100 and 101 of chain 3 swapped::

  cp build/views/hermippe_demod.stil build/altered/hermippe_demod.stil
  sed -i -e '/ScanChain "chain9"/,/ScanLength/s/ScanLength 188;/ScanLength 187;/' \
    -e '/u_smp_in\/x\[55\]\$_DFF/s/x\[55\]/x[TMP]/' \
    -e '/u_smp_in\/x\[57\]\$_DFF/s/x\[57\]/x[55]/' \
    -e 's/x\[TMP\]/x[57]/' build/altered/hermippe_demod.stil
  bash scripts/run_scan_sim.sh --odb $ECO --stil build/altered/hermippe_demod.stil

The run failed with 117 passed and 5 failed, and exit status 1::

  FAIL at 0.000 ns: chain 9: STIL ScanLength 187 with 188 ScanCells
  FAIL at 0.000 ns: chain 9: STIL ScanLength 187, traced length 188
  FAIL at 51340.000 ns: chain 9, clocks running: 350 of 1076 bits wrong, 0 unknown, STIL length 187, scan_out repeats at delay 188
  FAIL at 101940.000 ns: chain 9, clocks stopped: 353 of 1076 bits wrong, 0 unknown, STIL length 187, scan_out repeats at delay 188
    chain 3: u_dsp/u_smp_in/x[57]$_DFF_PN0_ listed at 100 sits at 101 of chain 3
    chain 3: u_dsp/u_smp_in/x[55]$_DFF_PN0_ listed at 101 sits at 100 of chain 3
  FAIL at 292540.000 ns: chain 3: 2 of 347 cells of the STIL file not at their listed position
  FATAL: tests/scan/scan_tb.sv:504: scan shift failed

Chain 3 passed both shift runs, since a swap keeps the length, and only the
order run caught it.

A second copy swapped cell 50 of chain 0
(``u_dsp/u_combiner/weight_sum[26]``) with cell 50 of chain 1
(``u_dsp/u_combiner/sample_i[8]``), which keeps every length and position
number. It failed with 120 passed and 2 failed::

  chain 0: u_dsp/u_combiner/sample_i[8]$_DFF_PN0_ listed at 50 sits at 50 of chain 1
  FAIL at 292540.000 ns: chain 0: 1 of 346 cells of the STIL file not at their listed position
  chain 1: u_dsp/u_combiner/weight_sum[26]$_DFF_PN0_ listed at 50 sits at 50 of chain 0
  FAIL at 292540.000 ns: chain 1: 1 of 347 cells of the STIL file not at their listed position

A missing input and a cell name unknown to the netlist
stop the run before the simulation::

  database /tmp/none/6_final.odb not found
  STIL file build/views/missing.stil not found
  chain3: u_dsp/u_smp_in/x[55]$_DFF_PN0_X is no scan flop of the netlist

Not checked
-----------

No STIL reader other than ``tests/scan/read_stil.py`` has read the file,
and no ATPG tool has taken it, so its syntax is checked only as far as that
reader goes. The ``test_setup`` macro and the capture procedures were not
simulated against the netlist, so the two internal pulses are given from the
controller's RTL, not measured in this run. Capture is still not exercised
by the scan shift simulation.
