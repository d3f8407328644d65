Release 1.0.1 (full-7)
======================

Release 1.0.1 is commit 5ede6a2. It leaves the design of release 1.0
(commit ac98a44, run ``full-6``, ``closure.rst``) as it was, and
``git diff ac98a44 5ede6a2 -- rtl flow`` is empty. It adds these tests, own
checks and views:

* the extra bench (fa5257b), whose frame buffer monitor and
  ``reset_ring_edge`` run fail on mutants 13 and 105, the survivors of
  release 1.0 other than the framer's ``misses`` mutant (106), which is
  argued equivalent
* a monitor of the configuration resend after a ring reset, with its fault
  ``no_resend_after_ring_reset`` and ``make monitor-sims`` (fa5257b)
* the ``power_up`` and ``reset_random`` runs from random start values over
  four seeds (fa5257b)
* the test view driving the final netlist in simulation (7ff563b, 468edc9,
  ``stil_sim.rst``)
* a four-state run with the resets held from time zero (dc4e12a,
  ``reset_at_zero.rst``)
* Liberty views characterised at a stated clock-pin transition (1ab8d1a,
  ``views.rst``)
* the kit models of the own simulations listed once in
  ``scripts/kit_models.sh`` (5ede6a2)

Run ``full-7`` is one uninterrupted ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` on a clean checkout of 5ede6a2. It exited 0 after
118 minutes, and the sign-off command ended with::

  PASS  mutants      2 of 2 items passed, 395 s
  PASS  faults       2 of 2 items passed, 113 s
  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check on the final layout and ``make views`` passed in the same
run.

Layout against full-6
---------------------

The flow is unchanged, and the layout is the one of ``full-6``. The final
netlist and DEF of the ECO variant are identical to full-6's, and the
synthesized netlist differs only in the checkout path of its source
attributes. The record that the run wrote, ``runs/signoff.csv``, is equal to
full-6's in all 15 figures. Of the 114 figures in the command's report, three
differ:

=============================== ========== ==========
figure                          full-6     full-7
=============================== ========== ==========
``mutants_percent``             96.7       100
``control_mutants_percent``     90         95
``rtl_simulation_s``            9.867      8.922
=============================== ========== ==========

The mutant figures count the extra bench's runs. The command notes that the
design's own bench alone, which binds at a release, still gives 96.7% and
90%. The ECO read the same slacks as full-6's (+0.540 / +0.095 ns before,
+0.540 / +0.140 ns after) and did the same work. The ECO of ``full-3``
(commit 54edddb), before the repairs moved to their stages in the closure
runs (``closure.rst``), had done far more:

======================= ================ ================ ================
ECO stage               full-3 (54edddb) full-6 (ac98a44) full-7 (5ede6a2)
======================= ================ ================ ================
nets buffered           302              30               30
balance buffers upsized 200              0                0
hold buffers added      159              76               76
nets rerouted           1,341            215              215
======================= ================ ================ ================

As the layout is full-6's, the layout picture ``final.png`` stands for this
run as well.

Sign-off figures
----------------

Setup +0.351 ns (func and capture, slow), hold +0.128 ns (shift, fast), 43,786
placed cells, 664,774 um2 of cells, die 2,279,953 um2, 0 router and 0 DRC
violations, LVS 12 of 12, IR drop 0.145%, 80.8 mW, coverage 100% of lines
(812) and branches (276), gate-level runs 24 of 24. Mutants 30 of 30 over all
modules and 19 of 20 in control logic (one proved equivalent in each, three
and two set aside by rule). The survivor left is the framer's ``misses``
mutant (106), argued equivalent in the verification document. Both faults
were caught: ``drop_codeword`` by the ``workload`` run, and
``no_resend_after_ring_reset`` by ``make monitor-sims``, which printed
``no configuration transfer within 2 clk_ring cycles after the ring reset
ended``.

Own checks
----------

====================== =====================================================================
own check              result in full-7
====================== =====================================================================
floorplan              all passed
clocks                 insertion 3.018, 3.278, 3.118 ns (dsp, fec, ring) in func and
                       capture, 2.715, 2.954, 2.798 ns in shift; skew 0.352, 0.322,
                       0.215 ns in every mode
scan shift             122 checks passed, chains from the test view
STIL capture           66, 59 and 59 checks passed (dsp, fec, ring), two tree pulses at
                       the functional period in the selected domain and none in the
                       others, 10,080 unloaded bits compared and none wrong; the five
                       altered procedures and fills failed as they must
four-state             51,389 checks (synthesized), 34,624 (final) and 34,629 (final,
                       resets held from time zero), all passed
controller             538,283 and 538,278 checks passed
views                  18 SDC read-backs and 9 comparisons at the clock-pin transition
                       passed, largest difference 13.7 ps (``ring_in_data[2]`` setup, slow)
====================== =====================================================================

Checks shown failing on a bad input
-----------------------------------

Each new check of this release was seen to fail once on a bad input. The
records hold the full messages.

=============================== ============================================== ==============================================================================
check                           bad input                                      failure
=============================== ============================================== ==============================================================================
frame buffer monitor            mutant 13 (``fbuf1`` port A clock inverted)    ``port A write at 66373.033 ns is not on a clk_dsp rising edge``
                                in the mutant check
frame buffer monitor            ``fbuf0``, ``fbuf2`` port A and ``fbuf3``      4,096 and 2,048 writes and 256 reads off their edges (verification document)
                                port B clocks inverted, scratch copy
``reset_ring_edge`` run         mutant 105 (ring reset synchronizer not        ``dec_valid rose on clk_fec edge 9 ... expected edge 8`` at every offset
                                reset) in the mutant check
configuration resend monitor    ``tests/faults/no_resend_after_ring_reset``    ``no configuration transfer within 2 clk_ring cycles after the ring reset
                                in the faults check of full-7                  ended``
STIL capture simulation         four altered procedures and a prediction       each failed in full-7's ``final-sims`` (``stil_sim.rst``)
                                from another SRAM fill
four-state, reset at zero       20 shadow-weight flops with their reset tied   25,270 checks failed, ``dec_valid`` unknown (``reset_at_zero.rst``)
views at the clock transition   ideal-edge views against flat timing at 80 ps  288 differences over 25 ps, up to 58 ps (``views.rst``)
views, ``max_transition``       a view with one clock pin unmarked             ``has 3 clock pins for 4 clocks`` (``views.rst``)
kit models of the own sims      ``PDK_ROOT`` pointing nowhere                  ``kit model ... not found``, exit 1
=============================== ============================================== ==============================================================================

The mutant check, the faults check and the STIL failures ran in full-7. The
other failures were run by hand on full-6's layout, which is the same.

Release run
-----------

``signoff run signoff/demod.toml --release --out build/signoff_release`` ran
on full-7's build in the same checkout of 5ede6a2, since the record that
full-7 wrote equals the committed ``runs/signoff.csv``. It took 10 minutes
and ended with::

  PASS  mutants      2 of 2 items passed, 401 s
  PASS  faults       2 of 2 items passed, 102 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

At a release the extra bench does not count, so the mutant check gave 29 of
30 and 18 of 20, with 13 (``fbuf1`` port A clock), 105 (ring reset
synchronizer) and 106 (framer ``misses``) as survivors, as in release 1.0.
Its DRC noted ``the kit's extra rules were not run: this is a release of over
10,000 cells``. The DRC of full-7 passed with notes that the SRAMs are black
boxes and that density was not checked.
