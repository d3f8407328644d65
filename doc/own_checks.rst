Own checks
==========

Three simulations check behaviour that the top-level testbench cannot reach:
the clock controllers under the tester protocol (design review item R6), the
reset of the synthesized and of the final netlist from an all-unknown start
(R5, R12), also with the resets low from time zero, and the shift through
every scan chain of the final layout.
``make signoff`` runs all three on the final layout. All three run in Icarus
Verilog 13 (``iverilog -g2012``, ``vvp``) with the cell models of the PDK,
taken by path from ``$PDK_ROOT/ihp-sg13g2/libs.ref``. The scripts run from
the project root without arguments, write under ``OWNCHECK_DIR``
(``build/owncheck`` by default), count their checks, end with the line
``<N> passed, <M> failed`` and exit non-zero when a check failed or none ran.
Extra arguments are passed to ``vvp`` as plusargs.

The ``clk_dsp`` period is a run-time value. Each script takes it from the
environment variable ``DSP_PERIOD_NS`` (7.518 ns, level ``demod``, when it is
unset) and hands it to its bench as ``+dsp_period_ns``, so the same benches
run level ``demod_150`` with ``DSP_PERIOD_NS=6.667``. The benches place
every ``clk_dsp`` edge from time zero rather than by half-period delays,
because 6.667 ns halves to 3.3335 ns, which Icarus rounds to 3.334 ns, and
half-period delays ran ``clk_dsp`` at 6.668 ns.

Clock controller simulation
---------------------------

``tests/controller/controller_tb.sv`` instantiates ``clock_controller`` once
per domain, with its wrappers ``clock_gate`` and ``clock_mux`` and the kit's
``sg13g2_slgcp_1`` and ``sg13g2_mux2_2`` models. A monitor
(``tests/controller/occ_monitor.sv``) watches each output.

========== ========== ========== =========
controller ``DOMAIN`` clock      period
========== ========== ========== =========
occ_dsp    01         clk_dsp    7.518 ns
occ_fec    10         clk_fec    10 ns
occ_ring   11         clk_ring   40 ns
========== ========== ========== =========

The functional clocks run freely with unrelated first edges. ``scan_clk``
(40 ns, 20 ns high) pulses only in shift, four times per shift.

The cells are simulated with zero delay, because the specify blocks are left
off. This does not race, because the controller flops update in the
nonblocking region after the gate's latch has closed on the same clock edge,
the order that the flop's clock-to-output delay gives in silicon. An edge of
``test_mode`` or ``scan_en`` that falls exactly on a clock edge may be taken
by the synchronizer on that edge or the next, as in silicon.

Pattern
~~~~~~~

Each pattern follows the tester protocol of the specification. Times are in ns
from the start of the pattern.

============================== ====================================================================
time                           event
============================== ====================================================================
0                              ``test_mode`` rises
400 + 960k (k = 0 to 3)        ``scan_en`` rises, ``s`` ahead of the first of eleven ``scan_clk`` rises
400 + 960k + c                 ``test_occ_sel`` moves to the next domain (0.1 <= c <= 120)
840 + 960k                     ``scan_en`` falls, ``20 - s`` after the last ``scan_clk`` fall
4,240                          ``test_mode`` falls, 520 ns after the last ``scan_en`` fall
4,240 to 4,640                 func
============================== ====================================================================

The four captures of a pattern select 00, 01, 10 and 11 in a rotating order,
so every pattern captures once in each domain and once in none. Under the
tester protocol ``test_occ_sel`` changes only while ``scan_en`` is high, at
least 320 ns before its fall. The change point ``c`` steps through its window
at a stride of 7 of 1,200 positions, so the least setup to the fall is
exactly 320 ns and the changes reach every phase of each clock. At 6.667 ns
stride 7 leaves two 0.1 ns bins of ``clk_dsp`` unreached, so the testbench
takes the first stride from 7 on, prime to 1,200, whose changes land in
every bin of each clock: 7 at 7.518 ns and 13 at 6.667 ns. The log names it.

Pattern ``i`` starts at ``1,000 + 4,640.1 i`` ns. Because 4,640 ns is a whole
number of ``clk_ring`` and ``clk_fec`` periods, every ``test_mode`` and
``scan_en`` edge moves 0.1 ns against those clocks from one pattern to the
next, and 400 patterns cover a full ``clk_ring`` period. The
``scan_clk`` offset ``s`` steps from 0.1 to 19.9 ns in 0.1 ns steps, so
``scan_en`` takes every position inside the low phase of ``scan_clk``. The
testbench measures the phase of every edge against each clock and fails
unless every 0.1 ns bin of each period was reached.

Checks
~~~~~~

The tolerance is 10 ps throughout. The minimum width is the smaller of the
clock's own half period and the ``scan_clk`` half period (20 ns), less the
tolerance: 3.749 ns for ``clk_dsp`` (3.324 ns at 6.667 ns), 4.99 ns for ``clk_fec`` and 19.99 ns
for ``clk_ring``.

============== ===========================================================================================
check          condition
============== ===========================================================================================
width          Every high and low time at the output after reset is at least the minimum width.
edge           The output is never unknown, and every rising edge outside shift coincides with a rising edge of the functional clock.
gate closed    No output edge later than three clock periods after ``test_mode`` rises, until the first shift.
shift          Every output rising edge in shift coincides with a ``scan_clk`` rising edge, and their counts agree.
capture        From the fall of ``scan_en`` to the next rise or to the fall of ``test_mode``, exactly two rising edges one clock period apart in the selected domain, none in the others. Each capture is also counted by the number of domains that pulse in it.
select         Every ``test_occ_sel`` change comes with ``scan_en`` high, at least 320 ns before its fall.
func           From four clock periods after ``test_mode`` falls to two periods after it rises again, every clock edge reaches the output.
coverage       Every 0.1 ns phase bin of each clock reached by each kind of edge (12 checks), by the capture edges of each selected domain (3), by the ``test_occ_sel`` changes (3), and every ``scan_clk`` offset by both ``scan_en`` edges (2).
============== ===========================================================================================

Running
~~~~~~~

::

   scripts/run_controller_sim.sh
   scripts/run_controller_sim.sh +violate=capture
   scripts/run_controller_sim.sh +violate=test_mode
   scripts/run_controller_sim.sh +violate=reset
   scripts/run_controller_sim.sh +violate=select

The log is ``build/owncheck/controller/run.log`` (``run_<plusargs>.log``
with options). The sweep of 400 patterns (1.41 ms simulated) takes about 3 s.
``+patterns=N`` shortens it, but then the coverage checks fail.

The monitors check the capture spacing, the widths and the windows against
``+dsp_period_ns``. ``+dsp_clock_ns`` runs ``clk_dsp`` at another period than
the one checked, which must fail:

::

   DSP_PERIOD_NS=6.667 scripts/run_controller_sim.sh +dsp_clock_ns=7.518
   scripts/run_controller_sim.sh +dsp_clock_ns=6.667

Results
~~~~~~~

The sweep passed with 538,283 checks and none failed.

========== ========= ======== ============ =========== ======== ===================================
domain     captures  shifts   width checks func edges  checks   last capture edge after ``scan_en``
========== ========= ======== ============ =========== ======== ===================================
dsp        1,600     1,600    79,530       20,563      224,188  41.3 ns
fec        1,600     1,600    68,927       15,261      192,378  55.0 ns
ring       1,600     1,600    44,832       3,214       120,094  219.9 ns
coverage                                               23
========== ========= ======== ============ =========== ======== ===================================

Of the 1,600 captures, 1,200 pulsed exactly the selected domain and 400
(select 00) none. None pulsed two domains or an unselected one.

The second ``clk_ring`` capture pulse ends at most 219.9 ns after ``scan_en``
falls, inside the 320 ns that the protocol keeps ``scan_en`` low.

Protocol violations
~~~~~~~~~~~~~~~~~~~

Three options break the protocol and must fail. ``+violate=capture`` raises
``scan_en`` again 40 ns after it fell in the first three captures of each
pattern. ``+violate=test_mode`` drops ``test_mode`` 90 ns into the last shift,
with ``scan_en`` high. ``+violate=select`` changes ``test_occ_sel`` 0.5 ns
after each fall of ``scan_en``, as a tester would that changes both pins in
one vector with a little skew between them. Every run failed and exited with
status 1.

====================== ========= ====== ======================================================
option                 passed    failed failures
====================== ========= ====== ======================================================
``+violate=capture``   531,779   1,399  600 of 1,600 captures wrong
``+violate=test_mode`` 1,020,762 374    width in every domain, 2 coverage
``+violate=select``    533,275   3,856  44 captures in two domains, 1,103 in an unselected one
====================== ========= ====== ======================================================

The first failures of each run::

   FAIL at 3800.000 ns, domain 10: 1 capture pulses, expected 2
   FAIL at 3800.000 ns: test_occ_sel 10, capture pulses dsp 0 fec 1 ring 0

   FAIL at 4370.000 ns, domain 11: high time 9.900 ns
   FAIL at 9010.100 ns, domain 11: high time 9.800 ns

   FAIL at 3320.000 ns, domain 01: 2 capture pulses with test_occ_sel 00
   FAIL at 4280.000 ns, domain 01: 0 capture pulses, expected 2

With ``scan_en`` back high 40 ns into the capture, the mux switches to
``scan_clk`` while the capture pulses are under way. This leaves runts at
``clk_dsp`` and ``clk_fec``, a single pulse at ``clk_fec`` and none at
``clk_ring``, which is the failing case of R6. With ``test_mode`` falling in
shift, the mux leaves ``scan_clk`` while it is high for half of the
``scan_clk`` offsets and cuts the pulse short, which every domain flags
where the cut pulse is below its minimum width. The last capture of each
pattern then never happens, so the capture coverage of ``clk_fec`` and
``clk_ring`` fails as well. With the select changed just after ``scan_en``
falls, each controller takes the fall with whichever select its own clock
saw first, so a domain pulses that was not selected and, 44 times, two
domains capture together.

Reset pins in test mode
~~~~~~~~~~~~~~~~~~~~~~~

The protocol does not restrict the reset pins in ``shift`` and ``capture``,
and the specification takes each reset from its pin there. The script
therefore runs the sweep a second time with ``+reset_pulse``, which pulses
each controller's reset pin low for 120 ns, 250 ns into the first capture of
each pattern. The first version of the controller took the domain's reset pin
directly, so an asserted pin cleared ``hold`` and the synchronized
``test_mode`` and opened the gate. That run failed:

::

   FAIL at 2080.000 ns, domain 01: 19 capture pulses with test_occ_sel 00
   FAIL at 2080.000 ns, domain 10: 15 capture pulses with test_occ_sel 00
   FAIL at 2080.000 ns, domain 11: 6 capture pulses with test_occ_sel 00
   FAIL at 65443.700 ns, domain 11: low time 12.000 ns

with 447,076 checks passed and 1,240 failed. The controller now ignores its
reset while ``test_mode`` is high (its flops are reset by
``rst_n | test_mode``), and the run gives 368,681 passed, 0 failed.

Four-state reset simulation
---------------------------

``tests/fourstate/fourstate_tb.sv`` drives a gate-level netlist of
``hermippe_demod`` through its ports, with the kit's cell models and the
functional models of the three SRAM types (``-DFUNCTIONAL``). Every flop,
latch and SRAM word starts unknown. The simulation runs on two netlists:

================ ====================================================================================
netlist          source
================ ====================================================================================
synthesized      ``1_synth.v`` in ``build/flow/results/ihp-sg13g2/hermippe_demod/base``, or ``1_2_yosys.v`` there, which is the only name this flow version writes. It is the default.
final            ``6_final.odb`` of the ECO variant (``.../hermippe_demod/eco``), given as an argument.
================ ====================================================================================

A netlist (``.v``) or a database (``.odb``) is given as an argument,
and the script stops when it does not exist. From a database,
``tests/fourstate/write_netlist.tcl`` (``openroad -no_init -exit``) writes the
netlist without the fill, decap and tap cells. The antenna diodes
(``sg13g2_antennanp``, 219 in the final layout) stay in, since their model
has an input only. The flow's own ``6_final.v`` differs from this netlist by
the antenna diodes alone. The final netlist holds the scan flops, the clock
tree, the repair and ECO buffers and the delay cells.

Delayed wrappers
~~~~~~~~~~~~~~~~

The cells have zero delay, so a flop whose clock passes more buffers and
clock gates than another sees the same edge later in the time step and can
take data launched on it. The script therefore renames every sequential cell
in a copy of the netlist to a wrapper in ``tests/owncheck_cells.v``.
The wrappers of the flops and latches delay ``Q`` and ``Q_N`` by 0.1 ns. The
wrappers of the clock gates delay ``GATE`` and ``SCE`` by 0.1 ns and leave
``GCLK`` undelayed, because a later gated clock would let its flops take data
launched on the same edge.

The list of sequential cells is read from the kit's Verilog model (every cell
built on a flop or latch primitive, 16 cells) and the script stops when the
netlist holds one without a wrapper. With the ``sg13g2_slgcp_1`` wrapper
removed from a copy of the file, it stopped with
``sequential cells without a delayed wrapper: sg13g2_slgcp_1``.

In the netlists of ``full-6``:

=================== =========== =====
cell                synthesized final
=================== =========== =====
``sg13g2_dfrbpq_1`` 3,397       33
``sg13g2_sdfrbp_1``             3,343
``sg13g2_sdfrbp_2``             17
``sg13g2_slgcp_1``  18          18
=================== =========== =====

No lockup latch is in the final netlist.

Stimulus
~~~~~~~~

* The test pins stay at ``func`` (``test_mode``, ``scan_en``, ``scan_clk``,
  ``test_occ_sel`` and ``scan_in`` low).
* The three resets fall together at 10 ns with the clocks running, are held
  for at least 200 ns, and each is released 1 ns after a rising edge of its
  own clock (5 ns for ``clk_ring``).
* ``tests/cases/workload/samples.hex`` is fed from ``E0 + 2`` on, as in the
  top-level testbench, with zero samples after the file.
* ``dec_ready`` is high throughout.
* The ring is idle apart from reads: a read of ``STATUS`` (node 5, address
  0x10) every 100 ``clk_ring`` cycles while the run lasts, then a read of
  every register of the register table.

``+cycles=N`` sets the run length in ``clk_dsp`` cycles after reset (16,000 by
default, long enough for the first codewords to reach the decoder port), and
``+skip_reset=dsp``, ``fec`` or ``ring`` leaves one reset pin high.
``+reset_at_zero`` holds the three resets low from time zero, through their
initial values, so no reset pin ever falls. They are held for the 120 ns
minimum of the specification (``+reset_length=NS`` sets another length) and
released as in the normal run.
``+ap_off`` adds three writes of ``CONTROL`` during the
traffic, each at the first ``STATUS`` read after 4,000, 8,000 and 9,000
``clk_dsp`` cycles and each read back at once: 0x0053 removes apertures 0 and
2, 0x00F3 removes all four (for about four windows) and 0x0003 restores them,
which is the reset value that the read of every register at the end expects.
The ``AP_OFF`` registers, their transfer to the dsp domain, the aperture
selects and ``x_ok`` then carry both values while the outputs are checked.
``make final-sims`` gives it on both levels.
``--tie-reset=PATTERN`` ties ``RESET_B`` high on every instance whose name
matches the extended regular expression ``PATTERN``, in a copy of the
netlist, and the script stops when no pin matched.

Checks
~~~~~~

Every check starts at the release of the reset of the output's domain.

================ ===============================================================================================
check            condition
================ ===============================================================================================
dec port         ``dec_valid`` and ``dec_sop`` known at every ``clk_fec`` falling edge, and ``dec_data`` as well from the first ``dec_valid``.
ring port        ``ring_out_valid`` known at every ``clk_ring`` falling edge, and ``ring_out_data`` whenever ``ring_out_valid`` is high.
scan_out         Known at every ``clk_dsp`` falling edge while the netlist ties it low. Once the chains are stitched it is chain data in ``func`` and is only counted (``+scan_out_data``, which the script sets when the netlist holds scan flops).
between samples  Any change of ``dec_valid``, ``dec_sop`` or ``ring_out_valid`` to an unknown value is a failure, and of ``scan_out`` while it is tied low.
ring reads       Every packet returns with the done bit set in its header (0xC5 for a read, 0x45 for a write) and its address, with known data. ``ID`` and the six configuration registers return their reset values at the end. With ``+ap_off`` each ``CONTROL`` write returns its data, the read after it returns the value written, and all three writes are made. At least one ``STATUS`` read returns.
traffic          In a run of at least 16,000 cycles, at least one codeword is taken at the decoder port and the last ``STATUS`` read has the locked bit set. A block that never leaves reset can keep every output known, so the checks above alone would pass it.
reset at zero    With ``+reset_at_zero``, the resets are low at 0 ns and do not change before the first release, the length is at least 120 ns and no ``+skip_reset`` is given.
================ ===============================================================================================

Running
~~~~~~~

::

   make synth
   scripts/run_fourstate_sim.sh
   scripts/run_fourstate_sim.sh +skip_reset=ring +cycles=2000
   make eco
   scripts/run_fourstate_sim.sh build/flow/results/ihp-sg13g2/hermippe_demod/eco/6_final.odb
   scripts/run_fourstate_sim.sh build/flow/results/ihp-sg13g2/hermippe_demod/eco/6_final.odb +reset_at_zero
   scripts/run_fourstate_sim.sh build/flow/results/ihp-sg13g2/hermippe_demod/eco/6_final.odb \
       --tie-reset='^u_rst_ring/u_sync/' +cycles=2000

The log is ``build/owncheck/fourstate/<netlist>/run.log``, with ``<netlist>``
the file name without extension (``1_2_yosys``, ``6_final``), and
``run_<options>.log`` with options. Runs with ``--tie-reset`` write to
``<netlist>_tied``.

Results
~~~~~~~

Both netlists were simulated for 16,765 ``clk_dsp`` cycles after reset
(126 us simulated), and both runs passed. On the final netlist ``scan_out``
was unknown in 8,751 samples, which is chain data and not a control output
(see below).

============================================ ================ ================
quantity                                     synthesized      final
============================================ ================ ================
run time                                     4 min 23 s       6 min 17 s
first ``dec_valid``                          66,048 ns        66,048 ns
codewords taken at the decoder port          2 (512 words)    2 (512 words)
ring packets returned                        39               39
``STATUS`` reads                             29, last 0x000B  29, last 0x000B
unknown control samples or changes           0                0
unknown ``scan_out`` samples                 0                8,751
unknown ``scan_out`` changes                 0                7,273
checks                                       51,387 passed    34,622 passed
============================================ ================ ================

With the traffic checks added, the normal runs of the netlists of
``full-6`` passed 51,389 and 34,624 checks, with the same first
``dec_valid``, codewords, ``STATUS`` reads and unknown ``scan_out`` samples
as above. With ``+reset_at_zero`` both netlists passed as well (51,396 and
34,629 checks). That run is the normal one moved 90 ns earlier with the earlier release, with
the first ``dec_valid`` at 65,958 ns, the same codewords and the same
``STATUS`` values (``runs/reset_at_zero.rst``).

The last ``STATUS`` value 0x000B is LOCK with the lock bit set. No control
output, no ``dec_data`` word from the first ``dec_valid`` on and no ring read
was unknown at any point on either netlist. No state left unknown by the
resets reaches the control outputs in this run, which covers 65 windows after
the reset, the first ones included.

In the synthesized netlist ``scan_out`` is tied low. In the final netlist
each bit in ``func`` is the last flop of its scan chain, and bits 0, 1, 3, 4
and 8 turn unknown between 233 ns and 256 ns. A first run that still
checked ``scan_out`` on the final netlist failed on them
(``FAIL at 259.741 ns: scan_out is 0x000xx0xx``, 16,024 failed).

===== =====================================================
chain last flop in the final layout
===== =====================================================
0     ``u_dsp/u_estimator/u_correlator/x0_read[12]``
1     ``u_dsp/u_estimator/u_correlator/xr_q[16]``
3     ``u_dsp/u_estimator/u_correlator/x0_read[35]``
4     ``u_dsp/u_estimator/u_correlator/x0_read[51]``
8     ``u_fec_reader/read_word[126]``
===== =====================================================

These flops hold SRAM read data or, for ``xr_q``, a value derived from it.
They are reset, but load the SRAM output on every clock cycle, and that
output is unknown until a written word is read. The other five chains end on
flops that stay known.
The interface times ``scan_out`` to ``scan_clk`` in shift only, and the
specification sets no value for it in ``func``, so on a stitched netlist
these bits are counted and reported but fail nothing. The run above
(34,622 checks) is the one with that rule.

A failing reset
~~~~~~~~~~~~~~~

``+skip_reset`` leaves one reset pin high, so the registers of that domain
keep their unknown start. Each of the three runs of 2,000 cycles on the
synthesized netlist failed and exits with status 1.

====================== ======= ====== ================================================== =================
option                 passed  failed unknown samples                                    failed ring reads
====================== ======= ====== ================================================== =================
``+skip_reset=ring``   3,557   4,234  dec_valid and dec_sop 2,083 each, ring_out_data 18 19
``+skip_reset=dsp``    3,503   4,288  dec_valid and dec_sop 2,118 each, ring_out_data 12 9
``+skip_reset=fec``    3,487   4,304  dec_valid and dec_sop 2,135 each, ring_out_data 2  1
====================== ======= ====== ================================================== =================

::

   FAIL at 783.150 ns: control output unknown (dec_valid x dec_sop x ring_out_valid 0)
   FAIL at 788.050 ns: dec_valid is x
   FAIL at 4431.700 ns: read of 10 returned 000x

In every case ``dec_valid`` and ``dec_sop`` turn unknown within 600 ns of
the release of the other resets and stay so. ``STATUS`` reads return unknown
bits after a missing ``rst_ring_n`` or ``rst_dsp_n``, and ``CW_COUNT`` after
a missing ``rst_fec_n``.
``ring_out_valid`` stays known in all three runs.

On the final netlist, ``--tie-reset='^u_rst_ring/u_sync/'`` ties the reset
pin of both flops of the ``clk_ring`` reset synchronizer high, so the
synchronizer never asserts the internal ring reset. The run of 2,000 cycles
failed with 713 passed and 8,653 failed, and exits with status 1.

======================================== ========= ===========
unknown at the control outputs           intact    reset tied
======================================== ========= ===========
``dec_valid`` and ``dec_sop`` samples    0         2,083 each
``ring_out_data`` samples                0         18
control output changes                   0         31
failed ring reads                        0         19
======================================== ========= ===========

::

   tied u_rst_ring/u_sync/meta$_DFF_PN0_
   tied u_rst_ring/u_sync/q$_DFF_PN0_
   FAIL at 788.050 ns: dec_valid is x
   FAIL at 4431.700 ns: read of 10 returned 000x

The control outputs fail as they do with ``+skip_reset=ring`` on the
synthesized netlist, with the same counts. The intact column is taken from
the full run above.

With ``+reset_at_zero``, ``--tie-reset='^u_dsp/u_estimator/u_weight_update/g_shadow\[0\]\.'``
ties the reset of the 20 shadow weight flops of aperture 0, which sit behind
a clock gate that is closed in reset. The full-length run on the final
netlist failed with 3,416 passed and 25,270 failed, with ``dec_valid``
unknown from 573 ns on, no codeword and the last ``STATUS`` read ``000x``.

Limits
~~~~~~

The SRAM models take an unknown enable as no access, so an unknown enable
leaves the array and the read data unchanged instead of spreading unknowns.
The run covers one start from an all-unknown state in ``func``, so the scan
inputs are held and the scan path of each flop is not exercised. Resets in
mid-traffic are left to the top-level testbench. The cells have zero delay,
so timing is left to the timing analysis.

Scan shift simulation
---------------------

``scripts/run_scan_sim.sh`` shifts data through the ten scan chains of the
placed block and checks that each ``scan_out[c]`` returns what entered
``scan_in[c]``, delayed by the length of the chain. ``make signoff`` gives it
the final database of the ECO stage (``--odb``) and the test view that
``make test-view`` wrote from it (``--stil``). Without ``--odb`` it takes the
newest of ``eco/6_final.odb`` and the ``base`` stages, and without
``--stil`` it writes a test view from the same database first. A named input
that does not exist stops the run. The chains are taken from the STIL
file's ScanStructures (``tests/scan/read_stil.py``), and the simulation
checks the file's ports, lengths, inversions, domains and cell order against
the netlist (51 checks on the file and 10 order checks, in a run of 12 loads
in which every cell must read back at the chain and position the file lists).
Two altered copies of the file, one with a wrong length and one with two
cells swapped, made the run fail (``runs/test_view.rst``). ``scripts/write_scan_netlist.tcl``
(``openroad -no_init -exit``) writes its netlist without the fill and decap
cells to ``build/owncheck/scan/netlist.v`` and traces the chains in the
database.

The trace starts at each ``scan_out[c]`` and walks back through buffers,
delay cells, inverters and scan flops (from ``Q`` or ``Q_N`` to ``SCD``)
until it reaches an input port. It gives the length and the inversion parity
of each chain, and the domain of each flop, which is the controller whose
clock mux drives its clock pin through buffers and clock gates. The flops of
each chain in order are listed in ``build/owncheck/scan/chain_flops.txt``.

The netlist is simulated with the kit's cell and SRAM models
(``-DFUNCTIONAL``) in ``tests/scan/scan_tb.sv``. Every flop is renamed in a
copy of the netlist to a wrapper in ``tests/owncheck_cells.v`` that
delays ``Q`` and ``Q_N`` by 0.1 ns, for the reason given for the four-state
simulation. Without the wrappers the run on ``4_cts.odb`` failed on every
chain, with ``scan_out`` repeating the data 3 to 42 shifts early (delay 325
instead of 345 on chain 0), because flops behind clock gates took data
launched on the same edge. The script stops if the netlist holds a flop or latch without a
wrapper.

Stimulus
~~~~~~~~

============= ===================================================================
time          event
============= ===================================================================
0             resets asserted, functional clocks running, test pins low
200 ns        resets released, then held high
400 ns        ``test_mode`` rises
800 ns        ``scan_en`` rises, with ``scan_clk`` low
820 ns        first run of shifts, ``clk_dsp``, ``clk_fec`` and ``clk_ring`` running
after it      the functional clocks stop low, and a second run follows
end           ``scan_en`` falls, and ``test_mode`` 400 ns later
============= ===================================================================

``scan_clk`` has a period of 40 ns and is high for 20 ns. ``scan_in`` changes
2 ns after each fall of ``scan_clk``, and ``scan_out`` is sampled 2 ns before
each rise. Each run shifts every chain at once with its own data, in this
order:

* ``L + 8`` zeros, with ``L`` the longest chain,
* a window of 16 bits that holds a single 1 at position ``c``,
* 32 bits of ``0011``,
* ``2L + 16`` random bits, different for each chain and run.

With ``L = 397`` a run is 1,263 shifts, and the two runs take 102 us of
simulated time.

Checks
~~~~~~

============ ======= ==========================================================================================
check        count   condition
============ ======= ==========================================================================================
traced       10      ``scan_out[c]`` traces back to ``scan_in[c]`` through buffers, delay cells, inverters and at least one scan flop.
domain       10      Every flop of chain ``c`` is clocked by ``occ_dsp`` (chains 0 to 7), ``occ_fec`` (8) or ``occ_ring`` (9).
controller   10      No controller flop (``occ_*``) is on the chain.
synchronizer 10      Every synchronizer first stage (``meta``) is followed on the chain by its own second stage (``q``).
coverage     1       Every scan flop of the block is on exactly one chain.
shift        20      For each run, ``scan_out[c]`` at shift ``j`` equals ``scan_in[c]`` at shift ``j - n`` (inverted when the parity is odd), for every ``j`` from the traced length ``n`` on.
============ ======= ==========================================================================================

A missing chain fails its static checks and its shifts. For each chain and
run the testbench also searches for the smallest delay at which
``scan_out[c]`` repeats ``scan_in[c]`` from the single 1 on, independently of
the trace, and reports it.

Running
~~~~~~~

::

   scripts/run_scan_sim.sh
   scripts/run_scan_sim.sh build/flow/results/ihp-sg13g2/hermippe_demod/base/3_place.odb
   scripts/run_scan_sim.sh +swap=0,8
   scripts/run_scan_sim.sh +break=3

The trace is in ``build/owncheck/scan/trace.log`` and the simulation log in
``run.log`` (``run_<plusargs>.log`` with options).

Results
~~~~~~~

The table below is the run on ``5_route.odb`` of an earlier layout, before
the test view existed, which passed with 61 checks. With the STIL checks the
run has 122 checks and takes about 3 minutes. The figures of the final
layout are in the README and ``runs/closure.rst``.

===== ====== ===== ======= ============== ============== ============== ==============================================
chain domain flops buffers measured delay clocks running clocks stopped last flop
===== ====== ===== ======= ============== ============== ============== ==============================================
0     dsp    345   15      345            pass           pass           ``u_dsp/u_estimator/u_correlator/x0_read[1]``
1     dsp    345   26      345            pass           pass           ``u_dsp/u_estimator/u_correlator/x0_read[18]``
2     dsp    345   41      345            pass           pass           ``u_dsp/u_estimator/u_correlator/x0_read[29]``
3     dsp    345   48      345            pass           pass           ``u_dsp/u_estimator/u_correlator/xr_q[9]``
4     dsp    345   41      345            pass           pass           ``u_dsp/u_estimator/u_correlator/x0_read[61]``
5     dsp    345   23      345            pass           pass           ``u_framer/history[4]``
6     dsp    345   16      345            pass           pass           ``u_framer/history[25]``
7     dsp    345   10      345            pass           pass           ``u_dsp/u_detector/diff_prev[7]``
8     fec    397   14      397            pass           pass           ``u_fec_reader/read_word[126]``
9     ring   188   7       188            pass           pass           ``u_ring_node/ring_out_data[2]``
===== ====== ===== ======= ============== ============== ============== ==============================================

The buffers column counts the buffers and delay cells on the links, the two
port buffers included. No chain inverts. All 3,345 scan flops are on a chain,
none on two, no chain leaves its domain and no controller flop is on a chain.
Every one of the 23 synchronizer first stages on the chains is followed by
its own second stage, so no chain ends on a first stage. The functional
clocks running at full rate do not disturb the shift, since the controllers
pass ``scan_clk`` to every tree while ``test_mode`` and ``scan_en`` are high.

A failing chain
~~~~~~~~~~~~~~~

Two options must fail. ``+swap=0,8`` exchanges ``scan_in[0]`` and
``scan_in[8]`` at the testbench, and ``+break=3`` leaves the ``SCD`` pin of
the middle flop of chain 3
(``u_dsp/u_estimator/u_weight_update/g_shadow[3].weight[1]``) open in a copy
of the netlist (``netlist_break.v``), while the trace is taken from the intact
database. Both runs failed and exit with status 1.

============= ======= ====== =================================================================
option        passed  failed failures
============= ======= ====== =================================================================
``+swap=0,8`` 57      4      chains 0 and 8 in both runs, no delay found for either
``+break=3``  59      2      chain 3 in both runs, every compared bit unknown
============= ======= ====== =================================================================

::

   FAIL at 51340.000 ns: chain 0, clocks running: 241 of 918 bits wrong, 0 unknown, traced length 345, scan_out repeats at delay none
     chain 0 bit 405: sent 1, scan_out 0 at shift 750
   FAIL at 51340.000 ns: chain 8, clocks running: 211 of 866 bits wrong, 0 unknown, traced length 397, scan_out repeats at delay none

   FAIL at 51340.000 ns: chain 3, clocks running: 918 of 918 bits wrong, 918 unknown, traced length 345, scan_out repeats at delay none

With the inputs swapped, the zeros of the flush still agree, and the first
wrong bit is the single 1 of chain 0 (bit 405). The open ``SCD`` pin makes
every flop after it unknown, and the unknown value reaches ``scan_out[3]``
before the first compared shift.

Limits
~~~~~~

The cells have zero delay, so the run checks the connections of the chains,
the scan enable of every flop and the clock switch of the controllers, not
the timing of the shift, which is left to the timing analysis of the shift
mode. Capture is not exercised. The trace and the netlist come from the same
database, and the chain order of the flow is not compared with any other
source.

STIL capture simulation
-----------------------

``scripts/run_stil_sim.sh --odb FILE --stil FILE`` drives the netlist of the
final database from the procedures of the test view, with their waveform
tables and guard times as written. ``make signoff`` runs it in ``final-sims``
on ``eco/6_final.odb`` and ``build/views/hermippe_demod.stil``, and it writes
to ``build/owncheck/stil``. ``tests/scan/stil_pattern.py`` reads the
Signals, SignalGroups, WaveformTables, ``test_setup``, ``load_unload`` and
the capture procedures, and stops on any statement, waveform character or
signal it does not know. It expands one pattern per domain (``test_setup``,
a load of pseudo-random data into every chain, ``capture_<domain>`` with
pseudo-random data inputs, and an unload) into timed events, which
``tests/scan/stil_tb.sv`` applies to the netlist with the cell models and
flop wrappers of the scan shift simulation. Every signal keeps its last
waveform character across macro and procedure calls, as a tester pin does.
Shorter chains are padded at the start of the load, and their unload is not
strobed past their length.

The expected unload of the captured domain comes from a second run of the
same netlist that does not use the STIL timing, the controllers or the scan
path. Every scan flop takes its load value from a forced ``SCD`` on one
edge forced at the three controller outputs, and the selected controller
output is then forced high twice, one functional period apart, with the
input values that the procedure holds after the fall of ``scan_en``. The
other two outputs stay low. Both runs fill the array and the output
registers of every SRAM model at time 0 with the same pseudo-random data,
through the model's own variables, so the flops that take SRAM data are
predicted too. The output registers must be filled as well, because a macro
changes them only on a read and the first capture pulse samples them as
left. The STIL-driven run compares the SRAMs with the fill at the end of
the load, and the prediction records every word it reads or writes while
it pulses the tree. ``test_setup`` writes word 0 of ``xbank0`` on the final
layout, which is allowed as long as the capture does not access it. A flop
state that the prediction leaves unknown is not strobed and fails the run.

================= =====================================================================================
check             condition
================= =====================================================================================
procedure         ``scan_en`` falls once in the capture procedure, and no other input moves after it.
SRAMs             No SRAM output register differs from the fill after ``load_unload``, no SRAM word accessed by the prediction during the capture differs from it, and no access of the prediction has an unknown enable or address.
tree pulses       The selected controller output rises exactly twice, one functional period apart and high for half a period. The other two do not move.
register pulses   Every scan flop of the selected domain without a functional clock gate is clocked exactly twice, the gated ones at most twice, and no scan flop of another domain is clocked.
load              After ``load_unload`` every scan flop holds its load value.
state             After the capture every flop of the captured domain holds its predicted value, and every other flop its load value.
unload            Every strobed bit at ``scan_out`` equals the prediction (captured chains) or the load (other chains). An unknown observed or predicted bit fails.
================= =====================================================================================

Four altered copies of the test view are written by the script at run time
and must each fail: ``capture_dsp`` with ``scan_en`` rising again before the
second pulse, with a second fall of ``scan_en``, with ``test_occ_sel`` at 10,
and with ``clk_fec`` pulsed in the ``dsp`` table. A fifth run takes the
prediction from another SRAM fill than the STIL-driven run and must fail as
well. The run is recorded in ``runs/stil_sim.rst``.

The functional period of the ``dsp`` capture is ``DSP_PERIOD_NS`` (given to
``stil_pattern.py`` as ``--dsp-period``), not the one in ``design.json``, and
the tree pulses must be that far apart whatever the test view's waveform
table says. Level ``demod``'s test view (7.518 ns table) therefore fails at
``DSP_PERIOD_NS=6.667``. The altered copies match the wait after the fall of
``scan_en`` whatever its cycle count, which follows the period.

Layouts of both levels
----------------------

``make signoff`` runs the floorplan check, the don't-use check, the clock
check and the final simulations on the final layout of each level, the
timing ECO's result. Level ``demod`` writes to ``build/owncheck`` and level
``demod_150`` (``make grade-150-...``) to ``build/owncheck_150``.

The floorplan check (``scripts/check_floorplan.tcl``) runs on the placed
database and again on each final layout (``make check-layout-floorplan``),
where it traces the chains through the hold delay cells that the flow put on
them. It holds the placed cells within 10% of the project's cell plan, 40,000
for ``demod`` and 44,000 for ``demod_150`` (``CHECK_CELL_PLAN``). The plan is
the project's own figure, set after the first synthesis. The requirement
asks for about 32,000 placed cells, which this check does not judge. Both
levels take the frozen outline of ``flow/config.mk``, sized at 52% starting
utilization on release 1.0's netlist, so the check compares the die and core
with it and reports the present netlist's starting utilization without
holding it to 52%. The repaired netlist starts at 53.2% (run ``full-16b``), which
the README lists.

The clock check (``scripts/check_clocks.tcl``, ``make check-clocks``) reads
the slow library and the sign-off run's slow-corner extraction
(``parasitics/slow_1p08V_125C.spef`` of the level's run, ``build/signoff_demod``
or ``build/signoff_150``), so it runs after that run. Every clock path
takes the 5% late derate of the sign-off's OCV. In each of ``func``,
``shift`` and ``capture`` it holds every domain to an insertion delay of at
most 3.5 ns from the port to a flop or SRAM clock pin and a skew of at most
0.6 ns. It fails when the extraction is missing.

The don't-use check (``scripts/check_dont_use.sh``, ``make check-dont-use``)
fails when the final netlist (``eco/6_final.v``) instantiates a cell of the
level's ``DONT_USE_CELLS``. Only ``demod_150`` sets that list
(``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``), and the timing ECO
takes it in addition to the platform's own.

On the layout of release 1.1's ``aperture_off`` ECO, run ``apoff-3``
(``runs/aperture_off.rst``), the four-state runs with ``+ap_off`` passed
52,422 checks (synthesized netlist of release 1.1's RTL), 35,369 (final
netlist) and 35,374 (final netlist, resets low from time zero), with the three ``CONTROL`` writes
after 4,059, 8,215 and 9,470 ``clk_dsp`` cycles (4,061, 8,216 and 9,472 with
the resets low from time zero), every read-back as written, two codewords at
the decoder port and the last ``STATUS`` read 0x000B. The same run on
release 1.0's synthesized netlist, which has no ``AP_OFF``, failed as it
must: the reads after the first two writes returned 0x0003 (2 failed, 52,420
passed).

``AP_OFF`` timing across clocks
-------------------------------

The figures of ``AP_OFF`` that count ``clk_dsp`` edges against ``clk_ring``
edges move with the ``clk_dsp`` period, and the top-level testbench bounds
the resend after ``rst_dsp_n`` only loosely (sample below 64).
``scripts/run_ap_off_timing_sim.sh`` runs ``tests/ap_off_timing/ap_off_timing_tb.sv``
on the RTL of the design file that ``DESIGN`` names (``design.json`` by
default) in Verilator with one thread, at the period of ``DSP_PERIOD_NS``,
and writes to ``ap_off_timing`` under ``OWNCHECK_DIR``. ``make
ap-off-timing-sims`` runs it at 7.518 ns with ``design.json`` and at
6.667 ns with ``grade_150/design.json``, each into its level's folder. A run
takes about 10 s with its build.

Every sample carries ``{1, k, n}`` in aperture ``k``, with ``n`` its index
counted as in the top-level testbench (line ``n`` presented at ``E0 + 2 +
n``), so no sample is zero. The bench reads the sample register
(``u_dsp.u_smp_in.x``) after every ``clk_dsp`` edge: a zero is a removed
aperture, and any other value must be the sample presented on that edge.

Limits
~~~~~~

The limits come from the period by the steps of the interface (section
Removing apertures), with ``T`` the ``clk_ring`` period and ``P`` the
``clk_dsp`` period:

* After ``rst_dsp_n`` the internal reset leaves on ``E0 + 1``, the ring
  takes it on the next ``clk_ring`` edge, the partner reset ends two edges
  later and the resend toggles ``req`` on the third. The first ``clk_dsp``
  edge after that, ``D1``, lies more than ``3T`` and at most ``4T + P``
  after ``E0 + 1``, and the first zero is the sample presented at ``D1 +
  3``, so its index runs from ``floor(3T/P) + 3`` to ``floor(4T/P) + 3``:
  18 to 24 at 7.518 ns and 20 to 26 at 6.667 ns.
* After a write, ``req`` toggles on ``R0 + 1`` and the first changed sample
  is presented more than ``T + 3P`` and at most ``T + 4P`` after ``R0``:
  62.6 to 70.1 ns at 7.518 ns and 60.0 to 66.7 ns at 6.667 ns.

Both upper limits take one more ``clk_dsp`` edge for a late synchronizer
(``+late_edges=N``, 1 by default). The simulation has zero delay, so it
measures without the clock-to-output of ``req``, and a synchronizer resolves
late only when the edges coincide, which the sweep avoids. Each run reports
how many events needed the late allowance. ``+narrow_samples=N`` and
``+narrow_ns=X`` move both ends of the nominal ranges inwards, for the
failing runs.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

After a power-up as in the top-level testbench the bench makes 48 writes of
``CONTROL`` (``+writes``), with ``AP_OFF`` cycling through 0101, 1010, 0011
and 1100 so that every write removes and restores apertures. It then pulses
``rst_dsp_n`` 48 times (``+resets``) with 1100 in the ring register, each
120 ns long and released 1.5 ns ahead of ``E0``. Before each event the bench
stretches one low phase of ``clk_ring`` while the ring is idle, so that the
``clk_ring`` edge after the last byte steps through the ``clk_dsp`` period
and the first ``clk_ring`` edge after ``E0 + 1`` through the ``clk_ring``
period. At 6.667 ns six ``clk_dsp`` periods are within 2 ps of a ``clk_ring``
period, and without the stretch the phase would hardly move.

============ ==========================================================================================
check        condition
============ ==========================================================================================
write        The packet is seen at the ring port with its mask, on the ``clk_ring`` edge it was sent for.
samples      Every sample register value is zero or the sample presented on that edge, and no aperture switches back within the event.
same edge    After a write every changed aperture switches on one edge and no other aperture switches. After a release every removed aperture enters zeros from one sample and every other aperture never does.
range        The first changed sample after a write, and the first zero after a release, lie within the limits above.
E0           The release is followed by ``clk_dsp`` edge ``E0`` as planned.
coverage     The measured phases of the ``clk_ring`` edges leave no gap wider than 0.5 ns of the ``clk_dsp`` period (writes) and 1 ns of the ``clk_ring`` period (releases), and the measured write times come within 0.5 ns of both ends of the nominal range.
============ ==========================================================================================

Results
~~~~~~~

Both periods passed with 675 checks and none failed:

============================= ========================= =========================
quantity                      7.518 ns                  6.667 ns
============================= ========================= =========================
writes checked                48                        48
first changed sample          62.653 to 70.014 ns       60.089 to 66.617 ns
limits with late allowance    62.6 to 77.6 ns           60.0 to 73.3 ns
releases checked              48                        48
first zero                    sample 18 to 24           sample 21 to 26
limits with late allowance    18 to 25                  20 to 27
events in the late allowance  0                         0
============================= ========================= =========================

At 6.667 ns sample 20 needs the ``clk_ring`` edge within 6 ps after ``E0 +
1`` (``18P`` exceeds ``3T`` by 6 ps), so the 1 ns sweep does not reach it;
at 7.518 ns sample 18 has a window of 0.288 ns and was reached once.

With ``+late_edges=0 +narrow_samples=1`` the run at 6.667 ns failed on the
eight releases whose first zero was sample 26 (667 passed, 8 failed), and
with ``+late_edges=0 +narrow_ns=1`` on 14 writes at both ends (661 passed,
14 failed). With ``+resets=8 +writes=8`` the coverage checks failed (widest
gaps 0.834 ns and 5.000 ns, writes 60.526 to 66.360 ns). Two faults in a copy
of ``smp_in.sv`` failed as well: aperture 3 taking its ``AP_OFF`` bit one
edge late (144 failed, on the same-edge checks; its range stayed within the
late allowance) and aperture 1 loading the data of aperture 0 (84 failed, on
the sample checks).

::

   FAIL at 50217.214 ns: reset at 49881.364 ns, ring edge 33.542 ns after E0 + 1: first zero at sample 26, allowed 21 to 25
   FAIL at 1493.827 ns: write 0000 to 0101 at 1333.823 ns: first changed sample 66.617 ns after the clk_ring edge of the last byte, allowed 61.0 to 65.7 ns
