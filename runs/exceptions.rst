Timing exceptions on the final layout
=====================================

``scripts/report_exceptions.tcl`` ran for each mode at the slow and the fast
corner, and at the slow corner on the SDC before the change, on
``eco/6_final.odb`` of ``full-3`` (the layout of ``signoff-5``) with the
parasitics that ``signoff-5`` extracted, in OpenROAD with 3 threads::

    EXCEPTIONS_ODB=build/flow/results/ihp-sg13g2/hermippe_demod/eco/6_final.odb \
    EXCEPTIONS_MODE=func EXCEPTIONS_CORNER=slow_1p08V_125C \
    EXCEPTIONS_SPEF=build/signoff_full/parasitics/slow_1p08V_125C.spef \
    openroad -no_splash -no_init -threads 3 -exit scripts/report_exceptions.tcl

The sign-off run had reported 14,558 excepted endpoints of 31,397 timed
ones, the sum over the three modes. The report lists each exception with the
endpoints that it covers. Every count was the same at the slow and the fast
corner.

Cause and fix
-------------

The estimator's multicycle path named the shadow weight flops as cells, so
its ``-to`` also took the scan inputs of two of them
(``g_shadow[3].weight[1]`` and ``weight[5]``), which a scan chain feeds
straight from an operand register. That hop gets three ``clk_dsp`` cycles in
``func`` and ``capture`` without being part of the update path. The
exception now names the ``D`` pins of the shadow weights, and the hop is
timed in one cycle like every other chain hop::

    demod.sdc:176    multicycle 3             setup      from u_dsp/u_estimator/u_weight_update/op_* (67), to u_dsp/u_estimator/u_weight_update/g_shadow[*].weight[*]/D (80)        80

Every other exception covers only what its reason needs. The crossing
bounds end at synchronizers, held-bus copies and partner reset synchronizers,
and ``test_occ_sel`` at the six first synchronizer flops. Three antenna
diodes on the ``test_occ_sel`` nets and four on the data inputs count as
endpoints of the bounds, because a bound from a port ends at every pin it
reaches.

========================================== ======= ======= ======= =======
exception (slow corner)                    func    func    capture capture
                                           before  after   before  after
========================================== ======= ======= ======= =======
multicycle setup 3 and hold 2, each        82      80      82      80
endpoints excepted, timed as read          3,518   3,516   3,485   3,483
endpoints reached only without a case      3,402   3,402   7,076   7,076
timed endpoints                            10,669  10,669  10,636  10,636
========================================== ======= ======= ======= =======

``shift`` has no multicycle path and is unchanged: 3,559 of 10,092 timed
endpoints excepted, and 7,629 more reached only without a case analysis.

Timing with the narrowed exception, in ns (own OpenSTA run, not the
sign-off):

======= ============ ============ ============ ============
mode    setup slow   hold slow    setup fast   hold fast
======= ============ ============ ============ ============
func    +0.319       +0.231       +3.030       +0.064
shift   +2.448       +0.231       +5.691       +0.066
capture +0.319       +0.231       +3.030       +0.064
======= ============ ============ ============ ============

These equal ``signoff-5`` except func and capture setup at the fast corner
(+3.046 there). The report reads the kit's SRAM views at -55 C for that
corner, and the difference was not traced further.

Open
----

The disabled arc from ``A0`` to ``X`` of the controllers' clock muxes in
``shift`` covers no endpoint. OpenSTA already disables that arc from the
constant select, against the SDC's comment that the mux arcs carry no
condition. It is left in place. The report script was seen to exit 1 on a
mode file with no exception and on one with a ``-rise_from``, which it does
not count. The sign-off itself was not run again with the narrowed SDC.

Final layout (full-4)
---------------------

The report ran again at the slow corner on ``eco/6_final.odb`` of run
``full-4`` with the parasitics of its sign-off run, and the table in the
specification gives these counts. They differ from the layout above only
where antenna diodes sit on port nets (``test_occ_sel`` 11 for 9, data
inputs in shift 224 for 227) and by 5 to 10 endpoints in the case analyses,
whose reach follows the scan and repair buffers::

  mode func corner slow_1p08V_125C: 24 exceptions, 3518 of 10671 timed endpoints excepted, 3397 more reached only without a case or disabled arc
  mode shift corner slow_1p08V_125C: 27 exceptions, 3558 of 10091 timed endpoints excepted, 7619 more reached only without a case or disabled arc
  mode capture corner slow_1p08V_125C: 24 exceptions, 3485 of 10638 timed endpoints excepted, 7066 more reached only without a case or disabled arc
  demod.sdc:176    multicycle 3             setup      from u_dsp/u_estimator/u_weight_update/op_* (67), to u_dsp/u_estimator/u_weight_update/g_shadow[*].weight[*]/D (80)        80
  demod.sdc:45     disabled arc             -          occ_* (3) -from A0 -to X                                                               0
