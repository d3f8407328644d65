Resets held from time zero
==========================

The top-level testbench has the option ``+reset_at_zero``, which holds the
three resets low from time zero. In Verilator on the RTL a run started this
way never leaves reset. This record checks the same start on the gate-level
netlists of the signed-off layout (``full-6``, RTL of ac98a44) in the
four-state simulation (Icarus Verilog 13, kit cell and SRAM models), and
explains the Verilator result.

Four-state runs
---------------

The four-state testbench (``tests/fourstate/fourstate_tb.sv``) has the same
option. The resets start at 0 through their initial values, so no reset pin
rises or falls before the release, and they are released after the 120 ns
minimum of the specification, each 1 ns after its own clock edge (5 ns for
``clk_ring``) as in the normal run. The testbench prints the pins at 0 ns and
fails when a reset changes before the first release::

   resets at 0 ns: rst_dsp_n 0 rst_fec_n 0 rst_ring_n 0
   four-state run: 16000 clk_dsp cycles after reset, skipped reset none, resets low from 0 ns
   resets at the end of 0 ns: rst_dsp_n 0 rst_fec_n 0 rst_ring_n 0

For this record the testbench also gained a traffic check in every run of at
least 16,000 cycles, which requires at least one codeword at the decoder port
and the locked bit in the last ``STATUS`` read. Without it a block that stays
in reset with known outputs would pass. The runs were made
with ``<build>`` the build folder of ``full-6``::

   scripts/run_fourstate_sim.sh <build>/flow/results/ihp-sg13g2/hermippe_demod/base/1_2_yosys.v [+reset_at_zero]
   scripts/run_fourstate_sim.sh <build>/flow/results/ihp-sg13g2/hermippe_demod/eco/6_final.odb [+reset_at_zero]

All four runs passed. Two runs shared the machine at a time, so the run times
are rough. The release times of the normal start are taken from its stimulus,
those of the start at zero from the log.

====================================== ============== ============== ============== ==============
quantity                               synthesized    synthesized    final          final
                                       normal         reset at zero  normal         reset at zero
====================================== ============== ============== ============== ==============
reset released (dsp, fec, ring)        211.9, 214.1,  121.7, 124.1,  211.9, 214.1,  121.7, 124.1,
                                       216.7 ns       136.7 ns       216.7 ns       136.7 ns
first ``dec_valid``                    66,048.1 ns    65,958.1 ns    66,048.1 ns    65,958.1 ns
codewords (words) at the decoder port  2 (512)        2 (512)        2 (512)        2 (512)
``STATUS`` reads, last value           29, 0x000B     29, 0x000B     29, 0x000B     29, 0x000B
unknown control samples or changes     0              0              0              0
unknown ``scan_out`` (chain data)      0              0              8,751          8,751
checks passed, failed                  51,389, 0      51,396, 0      34,624, 0      34,629, 0
run time                               5 min 4 s      6 min 38 s     6 min 43 s     7 min 29 s
====================================== ============== ============== ============== ==============

The run from time zero is the normal run moved 90 ns earlier, which is the
earlier release (12 ``clk_dsp`` periods). The first ``dec_valid`` moves by
the same 90 ns, and the lock and the codeword count agree. It passes two
checks more for the reset pins, and a few more samples fall between the
release and the end of the run.

A failing start
---------------

The check must fail when a register behind a clock gate misses its reset.
``--tie-reset`` ties ``RESET_B`` high on the 20 shadow weight flops of
aperture 0 (``u_dsp/u_estimator/u_weight_update/g_shadow[0].weight``) in a
copy of the final netlist. The full-length run with ``+reset_at_zero``
failed with 3,416 passed and 25,270 failed, and exits with status 1::

   FAIL at 573.150 ns: control output unknown (dec_valid x dec_sop x ring_out_valid 0)
   FAIL at 4351.700 ns: read of 10 returned 000x
   FAIL at 126171.700 ns: no codeword at the decoder port
   failed samples: dec_valid 12560, dec_sop 12560, dec_data 0, ring_out_valid 0, ring_out_data 36, scan_out 0
   failed traffic checks: 2

The guards of the option failed as well on the synthesized netlist (500
cycles, status 1 each): ``+reset_length=100`` and ``+skip_reset=ring`` are
refused (``FAIL at 0.000 ns: reset held 100.0 ns with skip_reset none``),
and a copy of the testbench whose resets start high and fall at 0 ns gave
``FAIL at 0.000 ns: reset changed before the release``.

Verilator on the RTL
--------------------

The top-level testbench was built with the options of the sign-off bench
(``verilator --timing --cc --main --exe --x-initial unique``), the kit's SRAM
models and two-state models of ``sg13g2_slgcp_1`` and ``sg13g2_mux2_2``, and a
second time with ``--no-assert`` and a probe bound into the block that prints
the internal resets and the weights. The runs used ``+test=workload`` and
``+test=reset_ring`` at each start value of ``+verilator+rand+reset``.

=================== =============== ==================================== ====================================
start values        normal start    ``+reset_at_zero``, ``workload``     ``+reset_at_zero``, ``reset_ring``
=================== =============== ==================================== ====================================
0 (default)         pass            fail, 18 checks, 4 errors            fail, 88 checks, 14 errors
1 (all ones)        pass            pass, 439 checks                     pass, 508 checks
2 (random, seed 1)  pass            pass, 439 checks                     pass, 508 checks
=================== =============== ==================================== ====================================

::

   ERROR at 439692.700 ns: expected codeword 10 did not arrive within 438461 ns
   ERROR at 442332.700 ns: STATUS reads 0000 after the last codeword, expected locked in LOCK
   run workload: 18 checks, 30 output edge checks, 4 errors

With the default start every variable begins at 0. The internal resets
(``dsp_rst_n``, ``fec_rst_n`` and ``ring_rst_n`` out of the two-flop
synchronizers) are then 0 from the start and never fall. Registers written as
``always_ff @(posedge clk or negedge rst_n)`` that have a free-running clock
or a ``gated_reg`` (whose gate is also enabled by ``~rst_n``) still load their
reset value on a clock edge. The registers behind a clock gate whose enable
excludes reset get no clock edge and no reset edge during reset:

==================================================== ============================== ===========
registers                                            clock gate                     reset value
==================================================== ============================== ===========
``u_dsp/u_combiner`` active weights                  ``u_active_gate``              (64, 0)
``u_dsp/u_estimator/u_weight_update`` shadow weights ``g_shadow[k].u_shadow_gate``  (64, 0)
``u_dsp/u_estimator/u_weight_update`` operand        ``u_operand_gate``             0
``u_dsp/u_estimator/u_correlator`` results           ``u_result_gate``              0
==================================================== ============================== ===========

The last two reset to 0, which is the start value. The weights do not, and
the probe shows them all at 0 instead of ``10000`` (64, 0) at the first
clock after the release::

   PROBE hermippe_demod_tb.dut.u_reset_probe at 0 ns: internal resets dsp 0 fec 0 ring 0
   PROBE hermippe_demod_tb.dut.u_dsp.u_combiner.u_active_probe at 286.054 ns: first clock after the release,
         weights 00000 00000 00000 00000 (reset value 10000)

With zero weights the combined signal is zero, the framer never finds a
marker, and no codeword is delivered. With start value 1 or 2 the
synchronizer flops begin at 1 and fall at the first clock edge, the
``negedge rst_n`` events fire, every weight reads ``10000`` at the first
clock after the release, and the same RTL passes. With the assertions
built in, start values 1 and 2 stop before the first reset on the
equalizer and shared update assertions, as already noted in
Hermippe-DEMOD verification, Limits of the testbench.

In the normal start of the top-level testbench the pins are high for 20 ns,
which releases the dsp and fec synchronizers before the pins fall. The ring
synchronizer needs two ``clk_ring`` edges (11.7 and 51.7 ns), so
``ring_rst_n`` never falls in that start either. The ring domain passes
because its gated registers are ``gated_reg`` instances.

Conclusion
----------

The failure is a property of the two-state, edge-driven RTL simulation and
not a design defect. In ``func`` each reset pin drives the asynchronous
reset of its synchronizer and of its clock controller, and in the kit cells
``RESET_B`` is a level (the flop primitive clears on any input change while
the reset is active). Both netlists, with every flop and SRAM word unknown at
the start and the resets held low from time zero with no edge, left no
unknown at the outputs and delivered and locked exactly as after the normal
start. In Verilator the missing reset depends only on the start value of the
internal resets, and the RTL passes whenever that value gives a falling
edge.

The four-state check with ``+reset_at_zero`` on the final netlist now runs in
``make final-sims`` next to the normal start.

Not checked
-----------

* The RTL was not run in a four-state simulator, and the gate-level runs
  cover one reset length (the 120 ns minimum) and one clock phase.
* The Verilator build and its probe are outside the repository (build folder
  only), so the table above cannot be rerun from a checkout.
* The four-state check sees the registers only through the ports. A register
  that misses its reset but never reaches an output in 16,766 cycles would
  not be found.
