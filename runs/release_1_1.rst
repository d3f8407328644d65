Release 1.1 (full-8)
====================

Release 1.1 is commit 4aeb17a. It adds ``AP_OFF`` (``CONTROL`` bits 7:4),
with which the ring removes any of the four apertures, as the functional ECO
``aperture_off`` on release 1.0's final layout (``runs/aperture_off.rst``).
The RTL and flow scripts of release 1.0 are left as they are, and ``git diff
5ede6a2 4aeb17a -- rtl flow`` is empty. The RTL has been frozen since commit
6aae0a5 and changes in release 1.1 only through ``eco/aperture_off/rtl.patch``.
The ECO consists of the patches in ``eco/aperture_off/``, which ``make``
applies to a copy under ``build/``, and of ``eco/aperture_off/eco.tcl``,
which edits the routed database. It is signed off by
``signoff/demod_aperture_off.toml``, which includes level ``demod``'s limits
and adds a ``[frozen]`` table and its own goals. The layout was made in
run ``apoff-3``.

Run ``full-8`` is one uninterrupted ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean clone of 4aeb17a, with its
own empty ``build/``. It built the base flow, the timing ECO and the
``aperture_off`` ECO, ran ``signoff/demod.toml`` and then
``signoff/demod_aperture_off.toml``, the own checks on both releases'
layouts and ``make views`` for both, and exited 0 after 211 minutes 42
seconds. The two sign-off runs ended with::

  PASS  faults       2 of 2 items passed, 113 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, record

  PASS  drc          3 of 3 items passed, 3502 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       3 of 3 items passed, 176 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS demod_aperture_off: 31 passed; not applicable: rebuilt, levels, record

The records that both runs wrote left ``runs/signoff.csv`` unchanged: all 30
figures equal the committed ones (``full-7`` for ``demod``, ``apoff-3`` for
``demod_aperture_off``).

Layouts against full-7 and apoff-3
----------------------------------

============================================== ===========================================
file of full-8                                 compared with
============================================== ===========================================
``base/6_final.v``, ``base/6_final.def``       identical to full-7's
``eco/6_final.v``, ``eco/6_final.def``         identical to full-7's
``aperture_off/6_final.v``, ``6_final.def``    identical to apoff-3's
``aperture_off/aperture_off_cells.txt``        identical to apoff-3's
patched synthesized netlist                    equal to apoff-3's but for the checkout path in
                                               its ``src`` attributes
============================================== ===========================================

Of the 114 figures of the ``demod`` report, 113 equal full-7's. The one that
differs is ``rtl_simulation_s`` (8.922 s in full-7, 9.241 s here), a run time.
So the base's layout figures equal those of ``full-7``, and the ECO's those
of ``apoff-3``: setup +0.351 and +0.171 ns, hold +0.128 and +0.131 ns, cell
area 664,774 and 666,416 um2, power 80.8 and 80.9 mW (the before-and-after
table is in ``runs/aperture_off.rst``).

Own checks in full-8
--------------------

====================== ==================================================== ====================================================
own check              release 1.0 (timing ECO's layout)                    release 1.1 (``aperture_off`` layout)
====================== ==================================================== ====================================================
floorplan              all passed (placed and final)                        all passed (placed and final)
clocks                 insertion 3.018, 3.278, 3.118 ns; skew 0.352,        insertion 3.023, 3.280, 3.165 ns (func, capture);
                       0.322, 0.215 ns                                      2.721, 2.956, 2.850 ns (shift); skew 0.351, 0.322,
                                                                            0.230 ns in every mode
scan shift             122 checks passed                                    122 checks passed
STIL capture           66, 59 and 59 checks passed, altered procedures      66, 59 and 59 checks passed, 10,116 unloaded bits,
                       and fill failed as they must                         altered procedures and fill failed as they must
four-state             51,389, 34,624 and 34,629 checks passed              51,389, 34,624 and 34,629 checks passed
controller             538,283 and 538,278 checks passed                    538,283 and 538,278 checks passed
views                  18 read-backs, 9 of 9 comparisons, largest 13.7 ps   18 read-backs, 9 of 9 comparisons, largest 12.8 ps
                       (``ring_in_data[2]`` setup, slow)                    (``ring_in_data[2]`` setup, slow)
====================== ==================================================== ====================================================

The four-state runs of 4aeb17a do not write ``AP_OFF``; that part came
after the release (below).

Release runs
------------

``signoff run signoff/demod.toml --release --out build/signoff_release``
and ``signoff run signoff/demod_aperture_off.toml --release --out
build/signoff_apoff_release`` then ran side by side on full-8's build in the
same clone, since the records equal the committed ones. They ended with::

  PASS  mutants      2 of 2 items passed, 560 s
          note: survivor 13 (all): ... clk inverted at pin A_CLK of fbuf1.u_mem
          note: survivor 106 (control): ... in the logic of u_framer.misses
  PASS  drc          3 of 3 items passed, 712 s
  PASS  faults       2 of 2 items passed, 98 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, levels

  PASS  mutants      2 of 2 items passed, 638 s
          note: survivor 13 (all): ... clk inverted at pin A_CLK of fbuf1.u_mem
          note: survivor 107 (control): ... in the logic of u_framer.misses
  PASS  drc          3 of 3 items passed, 741 s
  PASS  faults       3 of 3 items passed, 175 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS demod_aperture_off: 32 passed; not applicable: rebuilt, levels

Both took about 15 minutes. At a release the mutant bars count the design's
own bench alone: 29 of 30 and 19 of 20 in both configurations. Against
release 1.0.1's run (29 of 30 and 18 of 20) mutant 105, the ring reset
synchronizer without reset, is now caught by the ``reset_ring`` run
(8e44c4a). Survivor 13, ``fbuf1``'s port A clock inverted, is caught only by
the extra bench's frame buffer monitor, and 106 and 107 are the framer's
``misses`` mutant in the two configurations' numbering, argued equivalent in
the verification document. Both DRC runs noted that the kit's extra rules
were not run, since the block has over 10,000 cells; the ``--record`` runs
of full-8 ran them and passed.

After the release
-----------------

The commits after 4aeb17a change no file that either layout is built from.
Two of them change tests:

* 1eed891: the four-state runs of release 1.1 write ``AP_OFF``
  (``+ap_off``). On apoff-3's layout, which full-8 reproduced, they passed
  52,422, 35,369 and 35,374 checks (``doc/own_checks.rst``).
* b53f070: the ECO's extra bench times ``AP_OFF`` behind a transfer in
  flight (``doc/verification.rst``), and ``tb.patch`` is written against the
  current base testbench, so that it applies without fuzz. With it,
  ``signoff run signoff/demod_aperture_off.toml --only bench,coverage,mutants``
  on apoff-3's build gave bench 18 of 18, coverage 100% of lines and branches,
  and mutants 30 of 30 and 19 of 20 (29 of 30 and 19 of 20 by the design's
  bench alone), as in the release run, in 344 s for the mutants.
