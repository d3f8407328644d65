Own checks
==========

Two simulations check behaviour that the top-level testbench cannot reach:
the clock controllers under the tester protocol (design review item R6) and
the reset of the synthesized block from an all-unknown start (R5, R12). Both
run in Icarus Verilog 13 (``iverilog -g2012``, ``vvp``) with the cell models
of the PDK, taken by path from ``$PDK_ROOT/ihp-sg13g2/libs.ref``. Both
scripts run from the project root without arguments, write to
``build/owncheck/``, count their checks, end with the line
``<N> passed, <M> failed`` and exit non-zero when a check failed or none ran.
Extra arguments are passed to ``vvp`` as plusargs.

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

============================== =================================================================
time                           event
============================== =================================================================
0                              ``test_mode`` rises
400 + 680k (k = 0 to 3)        ``scan_en`` rises, ``s`` ahead of the first ``scan_clk`` rise
560 + 680k                     ``scan_en`` falls, ``20 - s`` after the last ``scan_clk`` fall
900 + 680k                     ``test_occ_sel`` moves to the next domain
3,120                          ``test_mode`` falls, 520 ns after the last ``scan_en`` fall
3,120 to 3,520                 func
============================== =================================================================

The four captures of a pattern select 00, 01, 10 and 11 in a rotating order,
so every pattern captures once in each domain and once in none.
``test_occ_sel`` is stable from 340 ns before each fall of ``scan_en`` to
340 ns after it.

Pattern ``i`` starts at ``1,000 + 3,520.1 i`` ns. Because 3,520 ns is a whole
number of ``clk_ring`` and ``clk_fec`` periods, every ``test_mode`` and
``scan_en`` edge moves 0.1 ns against those clocks from one pattern to the
next, and 400 patterns cover a full ``clk_ring`` period. Against
``clk_dsp`` a pattern moves the edges by 1.676 ns modulo 7.518 ns, which
leaves no gap wider than 0.046 ns between the 400 phases. The
``scan_clk`` offset ``s`` steps from 0.1 to 19.9 ns in 0.1 ns steps, so
``scan_en`` takes every position inside the low phase of ``scan_clk``. The
testbench measures the phase of every edge against each clock and fails
unless every 0.1 ns bin of each period was reached.

Checks
~~~~~~

The tolerance is 10 ps throughout. The minimum width is the smaller of the
clock's own half period and the ``scan_clk`` half period (20 ns), less the
tolerance: 3.749 ns for ``clk_dsp``, 4.99 ns for ``clk_fec`` and 19.99 ns
for ``clk_ring``.

============== ===========================================================================================
check          condition
============== ===========================================================================================
width          Every high and low time at the output after reset is at least the minimum width.
edge           The output is never unknown, and every rising edge outside shift coincides with a rising edge of the functional clock.
gate closed    No output edge later than three clock periods after ``test_mode`` rises, until the first shift.
shift          Every output rising edge in shift coincides with a ``scan_clk`` rising edge, and their counts agree.
capture        From the fall of ``scan_en`` to the next rise or to the fall of ``test_mode``, exactly two rising edges one clock period apart in the selected domain, none in the others.
func           From four clock periods after ``test_mode`` falls to two periods after it rises again, every clock edge reaches the output.
coverage       Every 0.1 ns phase bin of each clock reached by each kind of edge (12 checks), by the capture edges of each selected domain (3) and every ``scan_clk`` offset by both ``scan_en`` edges (2).
============== ===========================================================================================

Running
~~~~~~~

::

   scripts/run_controller_sim.sh
   scripts/run_controller_sim.sh +violate=capture
   scripts/run_controller_sim.sh +violate=test_mode
   scripts/run_controller_sim.sh +violate=reset

The log is ``build/owncheck/controller/run.log`` (``run_<plusargs>.log``
with options). The sweep of 400 patterns (1.41 ms simulated) takes about 3 s.
``+patterns=N`` shortens it, but then the coverage checks fail.

Results
~~~~~~~

The sweep passed with 368,683 checks and none failed.

========== ========= ======== ============ =========== ======== ===================================
domain     captures  shifts   width checks func edges  checks   last capture edge after ``scan_en``
========== ========= ======== ============ =========== ======== ===================================
dsp        1,600     1,600    57,131       20,566      168,194  41.3 ns
fec        1,600     1,600    46,527       15,261      136,378  55.0 ns
ring       1,600     1,600    22,432       3,214       64,094   219.9 ns
coverage                                               17
========== ========= ======== ============ =========== ======== ===================================

The second ``clk_ring`` capture pulse ends at most 219.9 ns after ``scan_en``
falls, inside the 320 ns that the protocol keeps ``scan_en`` low.

Protocol violations
~~~~~~~~~~~~~~~~~~~

Two options break the protocol and must fail. ``+violate=capture`` raises
``scan_en`` again 40 ns after it fell in the first three captures of each
pattern. ``+violate=test_mode`` drops ``test_mode`` 90 ns into the last shift,
with ``scan_en`` high. Both runs failed, and each exits with status 1.

====================== ======= ====== ======================================================
option                 passed  failed failures
====================== ======= ====== ======================================================
``+violate=capture``   362,780 801    dsp 53 width, fec 148 width and 300 capture, ring 300 capture
``+violate=test_mode`` 720,164 374    dsp 74, fec 98 and ring 200 width, 2 coverage
====================== ======= ====== ======================================================

The first failures of each run::

   FAIL at 2960.000 ns, domain 10: 1 capture pulses, expected 2
   FAIL at 6480.100 ns, domain 11: 0 capture pulses, expected 2
   FAIL at 13520.300 ns, domain 01: high time 2.566 ns

   FAIL at 3530.000 ns, domain 11: high time 9.900 ns
   FAIL at 179535.000 ns, domain 10: high time 4.900 ns

With ``scan_en`` back high 40 ns into the capture, the mux switches to
``scan_clk`` while the capture pulses are under way. This leaves runts at
``clk_dsp`` and ``clk_fec``, a single pulse at ``clk_fec`` and none at
``clk_ring``, which is the failing case of R6. With ``test_mode`` falling in
shift, the mux leaves ``scan_clk`` while it is high for half of the
``scan_clk`` offsets and cuts the pulse short, which every domain flags
where the cut pulse is below its minimum width. The last capture of each
pattern then never happens, so the capture coverage of ``clk_fec`` and
``clk_ring`` fails as well.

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

``tests/fourstate/fourstate_tb.sv`` drives the synthesized netlist of
``hermippe_demod`` through its ports. The netlist is
``build/flow/results/ihp-sg13g2/hermippe_demod/base/1_synth.v`` when present;
the flow version in use writes it as ``1_2_yosys.v`` only, and the script then
takes that file. The netlist is simulated with the kit's cell models and the
functional models of the three SRAM types (``-DFUNCTIONAL``). Every flop,
latch and SRAM word starts unknown.

The flops are all ``sg13g2_dfrbpq_1``. The script renames them in a copy of the
netlist (``build/owncheck/fourstate/netlist.v``) to
``tests/fourstate/owncheck_dfrbpq_1.v``, which wraps the kit model and
delays its output by 0.1 ns. Without it, a flop behind a clock gate, whose
clock passes more zero-delay gates, can take data launched on the same edge.
The script stops if the netlist holds any other sequential cell.

Stimulus
~~~~~~~~

* The test pins stay at ``func`` (``test_mode``, ``scan_en``, ``scan_clk``
  and ``test_occ_sel`` low).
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

Checks
~~~~~~

Every check starts at the release of the reset of the output's domain.

================ ===============================================================================================
check            condition
================ ===============================================================================================
dec port         ``dec_valid`` and ``dec_sop`` known at every ``clk_fec`` falling edge, and ``dec_data`` as well from the first ``dec_valid``.
ring port        ``ring_out_valid`` known at every ``clk_ring`` falling edge, and ``ring_out_data`` whenever ``ring_out_valid`` is high.
scan_out         Known at every ``clk_dsp`` falling edge.
between samples  Any change of ``dec_valid``, ``dec_sop``, ``ring_out_valid`` or ``scan_out`` to an unknown value is a failure.
ring reads       Every packet returns with header 0xC5 and its address, with known data. ``ID`` and the six configuration registers return their reset values, since nothing writes them. At least one ``STATUS`` read returns.
================ ===============================================================================================

Running
~~~~~~~

::

   make synth
   scripts/run_fourstate_sim.sh
   scripts/run_fourstate_sim.sh +skip_reset=ring +cycles=2000

The log is ``build/owncheck/fourstate/run.log``.

Results
~~~~~~~

The run passed with 51,387 checks and none failed, in 4 to 5 minutes
(126 us simulated).

============================================ ==============
quantity                                     value
============================================ ==============
``clk_dsp`` cycles after reset               16,765
first ``dec_valid``                          66,048 ns
codewords taken at the decoder port          2 (512 words)
ring packets returned                        39
``STATUS`` reads                             29, last 0x000B
unknown samples or changes                   0
checks                                       51,387 passed
============================================ ==============

The last ``STATUS`` value 0x000B is LOCK with the lock bit set. No control
output, no ``dec_data`` word from the first ``dec_valid`` on and no ring read
was unknown at any point. No state left unknown by the resets reaches the
ports in this run, which covers 65 windows after the reset, the first ones
included.

A failing reset
~~~~~~~~~~~~~~~

``+skip_reset`` leaves one reset pin high, so the registers of that domain
keep their unknown start. Each of the three runs of 2,000 cycles failed and
exits with status 1.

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

Limits
~~~~~~

The SRAM models take an unknown enable as no access, so an unknown enable
leaves the array and the read data unchanged instead of spreading unknowns.
The run covers one start from an all-unknown state in ``func``. Resets in
mid-traffic are left to the top-level testbench.
