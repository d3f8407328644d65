Run ``full-15``: ``make signoff`` from a clean checkout
=======================================================

``full-15`` ran ``make signoff`` (no ``SIGNOFF_FLAGS``) on a fresh clone of
33837b0 in /var/cache, with no ``build`` folder and no build link, on
2026-12-27 from 08:46 to 11:30 UTC (2 hours 44 minutes). The flows and timing
ECOs of both levels ran side by side (8 threads each) and ended after 66
minutes (``demod``) and 58 minutes (``demod_150``). The sign-off command,
own checks, clock check and views of both levels then ran side by side.

The summary that the target printed at its end::

   signoff: summary
   signoff: check-layout-floorplan of level demod failed
   SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS demod_150: 30 passed; not applicable: lock, frozen, rebuilt, levels
   make: *** [Makefile:227: signoff] Error 1

Since the next commit the summary also prints each failed own check's
``FAIL`` line. The summary's ``grep`` run alone on this run's logs adds, before
the second line::

   FAIL placed cells within 10% of cell plan 45108 against the project's plan of 40000

The target exits with an error because of one part only: level ``demod``'s
final layout holds 45,108 cells against the project's own cell plan of
40,000 and its 10% margin, the miss ``own:demod:cell_plan`` in
``signoff/pending``. Every other part passed:

- The sign-off command gives SIGNOFF PASS at both levels, ``record``
  included: every figure lies within 2% of ``runs/signoff.csv``. ``lock`` is
  N/A because the clone lies outside the workplace.
- The figures equal run ``full-14``'s in every digit printed: setup +0.236 /
  +0.160 ns, hold +0.140 / +0.138 ns, cell area 694,226 / 710,131 um2, power
  84.663 / 96.395 mW, wire 1.9156 / 1.9584 m.
- ``check_clocks``: all passed in func, shift and capture at both levels.
  Insertion and skew of dsp, fec and ring at ``demod`` are 3.081/0.374,
  3.194/0.244 and 3.036/0.320 ns, as in ``full-14``.
- Views: 18 of 18 SDC read-backs and 9 of 9 comparisons with flat timing
  (within 0.025 ns) at each level.
- Floorplan of the placed database, don't-use list, scan, STIL capture
  (with its bad procedures failing as they must), four-state and controller
  simulations passed at both levels.

The machine was a new one (Debian 13.6), so ``full-14``'s build was not at
hand and the final netlists could not be compared byte for byte. Their MD5
sums, for the next clean run to compare with:

============ ================================
level        ``eco/6_final.v``
============ ================================
``demod``     19a0fa5e9e2b94418c5dcbf8bc99b7df
``demod_150`` c0b5122b93c3732ae42fc4cd32fdefab
============ ================================

The layout pictures of release 1.3.3 (``release_1_3_3_demod.png``,
``release_1_3_3_150.png``) were not drawn again.
