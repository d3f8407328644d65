Hand-off constraints and timing views
=====================================

The hand-off of Hermippe-DEMOD carries, for each sign-off corner, a
stand-alone SDC of every mode, a max and a min Liberty view of the block
for func and capture and for shift, and the sign-off extraction of that
corner. The recipe of ``make views`` was run, without its ``eco``
prerequisite, on an existing final layout after the ECO (the ``eco`` flow
variant) and on the per-corner SPEF that ``signoff run`` had extracted
from it. The SPEF files
of the hand-off are copies of that extraction, not a new one. Every
OpenROAD and OpenSTA session ran with 4 threads and one corner. The whole
recipe took 12 minutes.

Hand-off SDC
------------

``scripts/write_handoff_sdc.tcl`` reads the mode's SDC on the final
database with the corner's extraction, as sign-off reads it, and records
each constraint with the objects it matched. It then writes the
constraints again in their order, with full object names, with the comment
blocks of ``demod.sdc`` as their reasons, and with each port budget's
reference pin replaced by the clock latency measured at that pin. An input
delay becomes the budget plus the pin's latency (late for ``-max``, early
for ``-min``), and an output delay the budget minus it, which is how OpenSTA
counts a reference pin. The file needs neither ``/opt/signoff/sdc.tcl`` nor
any procedure. A constraint command that the writer does not carry stops
it. Since the latencies differ by corner, each mode has one file per corner
(``sdc/hermippe_demod_MODE_CORNER.sdc``).

The latencies written out, late and early, in ns:

========== ============== ============== ============== ==============
corner     clk_dsp        clk_fec        clk_ring       scan_clk
========== ============== ============== ============== ==============
slow       2.898, 2.622   3.071, 2.778   2.924, 2.645   2.619, 2.370
typ        1.828, 1.654   1.927, 1.744   1.820, 1.647   1.648, 1.491
fast       1.241, 1.123   1.303, 1.179   1.213, 1.097   1.112, 1.006
========== ============== ============== ============== ==============

``scripts/read_handoff_sdc.tcl`` reads each file back twice. With OpenSTA
alone on ``6_final.v`` it shows that the file reads on the bare netlist. In
OpenROAD on the final database with the corner's SPEF it also compares the
worst setup and hold slack of every port with those of the mode's own SDC.
A read-back fails on any warning or error while the SDC is read (an object
that matches nothing is only a warning in OpenSTA), on any finding of
``check_setup`` for unconstrained endpoints, clocks, loops and generated
clocks, and on a port slack more than 1 ps from the mode's SDC. The six
first stages of the ``test_occ_sel`` synchronizers are listed by
``check_setup`` as unconstrained, although ``set_max_delay`` bounds them
(slack +5.49 ns at slow). They are accepted because they have a slack, and
the log names them. The check for inputs without an input delay is left
out, since the resets, ``test_occ_sel`` and the unused ``scan_clk`` have
none by design.

All nine files passed both read-backs, and every port slack was within
0.1 ps of the mode's SDC::

  readback: func slow_1p08V_125C port slacks within 0.0001 ns of the mode's SDC
  readback: PASS build/views/sdc/hermippe_demod_func_slow_1p08V_125C.sdc
  readback: PASS build/views/sdc/hermippe_demod_func_slow_1p08V_125C.sdc on the bare netlist

The read-back was seen to fail on two edited copies of the func SDC at the
slow corner, read on the bare netlist. In the first, one register of the
multicycle exception was renamed (``op_corr_i[0]$_DFF_PP0_``). In the
second, the two ``set_output_delay`` lines of the register ring were
deleted::

  readback: FAIL Warning 349: missing_cell.sdc line 103, instance 'u_dsp/u_estimator/u_weight_update/op_corr_i[0]$_DFF_PP0_' not found.
  readback: FAIL 2 problems in build/bad/missing_cell.sdc on the bare netlist
  readback: FAIL ring_out_valid is unconstrained
  readback: FAIL 9 problems in build/bad/no_ring_out_delay.sdc on the bare netlist

Liberty views
-------------

``scripts/write_views.tcl`` writes the views with ``write_timing_model``,
one for func (which also serves capture) and one for shift in each of the
slow, typical and fast corners. Each is written from the hand-off SDC of
its mode and corner without ``set_driving_cell``, ``set_load`` and
``set_timing_derate``, so no part of the block's own environment enters
the arcs. Every view comes as two files:

============================================ ==========================================
file                                         read by the chip as
============================================ ==========================================
``lib/hermippe_demod_MODE_CORNER_max.lib``   ``read_liberty -max`` (setup analysis)
``lib/hermippe_demod_MODE_CORNER_min.lib``   ``read_liberty -min`` (hold analysis)
============================================ ==========================================

The setup and hold arcs of the inputs and the clock tree paths are scalar,
and the clock-to-output arcs are tables over the output load only. The
two files differ only in their output arcs.

The block's on-chip variation (5% early and late on cell and net delays
in every mode) is carried inside the arcs, because ``write_timing_model``
ignores ``set_timing_derate``. The sessions read Liberty copies of the
standard cells and SRAMs with a process scale factor of 1 on
``cell_rise`` and ``cell_fall`` only, and every instance is given the
early cell derate as its process for the min analysis and the late one
for the max analysis (``set_pvt -min`` and ``-max``). The corner's
extraction is read twice, for the min and the max analysis, with its
resistance unit scaled by the early and the late net derate. The timer
then takes each path with the same factors as the derates would give it.
An input setup arc holds the data late and the capture clock early, an
input hold arc the reverse, and a clock-to-output arc or the latest clock
tree path holds every delay late. Slews and the registers' own setup and
hold stay nominal, as they do under ``set_timing_derate -cell_delay``.
The Liberty copies and the scaled extraction are written under
``build/views/work`` at run time and are not part of the hand-off.

The max view is written in one such session. ``write_timing_model``
writes only the latest arrival at an output, so the min view comes from a
second session in which both analyses are early. Its output pins are
copied into the max view to give the min view. A chip reading both files
applies no derate of its own to the block's arcs.

The factors are taken from the ``set_timing_derate`` lines of the hand-off
SDC, and a view session stops if one of the four is missing. It also
stops if a library has a nominal process other than 1 or scale factors of
its own on cell delays.

Comparison with flat timing
---------------------------

``scripts/compare_views.tcl`` compares each view with flat timing of the
final layout. Both sides are timed in the same chip context, which is the
SDC's loads on the outputs (0.020 pF), the views' transition at the clock
pins and an ideal edge at every data input in place of the SDC's driving
cells. A data input transition would only reach the flat side, because the
view's check and clock tree arcs are scalar. The load does reach both,
since the output tables are indexed by it. The figures of this section are
from views with ideal edges at the clock pins as well, and those of the
views that the hand-off now carries are in `Clock-pin transition`_.

On the flat side, OpenROAD reads the final database with the corner's
extraction and the whole hand-off SDC with its derates. On the view side,
OpenSTA loads the max and the min view as a black box in a wrapper netlist
with the block's ports and reads the same SDC, without its derates and
without the lines on inner cells and pins, which the view holds. The
worst setup and hold slack of every port is compared, grouped by bus. The
earliest and latest clock arrival at the register and macro clock pins of
the flat run are compared with the min view's earliest and the max view's
latest clock tree path. The func view was compared against func and
capture, and the shift view against shift.

The tolerance is 25 ps, half of the 50 ps hold uncertainty of every clock.
A view error within it leaves at least half of that margin in a chip-level
hold check. Every difference over it fails the script.

Largest differences, view slack minus flat slack (insertion: view minus
flat), in ns. Inputs are ``smp_*``, ``dec_ready``, ``ring_in_*`` and
``scan_in``, outputs are ``dec_*``, ``ring_out_*`` and ``scan_out``. The
rows marked nominal are the earlier views, which held nominal arcs and were
compared with the SDC's derates and driving cells applied in the wrapper
and flat timing under the same driving cells. The rows marked OCV are the
present max and min views in the chip context:

======= ======= ======== ============ =========== ============= ============ ===========
corner  mode    views    input setup  input hold  output setup  output hold  insertion
======= ======= ======== ============ =========== ============= ============ ===========
slow    func    nominal  +0.290       +0.224      +0.037        -0.033       -0.035
slow    func    OCV      -0.013       -0.007      -0.005        -0.005       +0.007
slow    shift   nominal  +0.150       +0.233      +0.063        -0.057       -0.062
slow    shift   OCV      -0.005       -0.007      -0.005        -0.005       +0.006
typ     func    nominal  +0.182       +0.137      +0.019        -0.017       -0.017
typ     func    OCV      -0.008       -0.004      +0.004        -0.004       +0.004
typ     shift   nominal  +0.099       +0.142      +0.034        -0.030       -0.033
typ     shift   OCV      -0.004       -0.003      +0.003        -0.004       +0.004
fast    func    nominal  +0.119       +0.090      +0.009        -0.008       -0.007
fast    func    OCV      -0.003       -0.003      +0.004        -0.002       +0.002
fast    shift   nominal  +0.073       +0.089      +0.015        -0.013       -0.014
fast    shift   OCV      -0.003       -0.003      +0.002        -0.002       +0.002
======= ======= ======== ============ =========== ============= ============ ===========

Func and capture gave the same differences at every corner. All nine
comparisons passed::

  compare: ok   ring_in_data     setup  -0.0135  ring_in_data[2]    flat   14.9977 view   14.9842
  compare: ok   clk_fec          max    +0.0067  insertion fall      flat    3.3492 view    3.3559
  compare: PASS hermippe_demod_func_slow_1p08V_125C in func within 0.025 ns
  compare: PASS hermippe_demod_shift_slow_1p08V_125C in shift within 0.025 ns

The largest difference left is at ``ring_in_data[2]`` at slow, where the
view's setup slack is 13.5 ps smaller than flat timing. Scaling a cell's
delay table changes its output slew slightly as well, which a derate does
not, so the data path of the view is a little later. Every remaining
difference of an input check is on the pessimistic side.

Ideal edges alone do not make the earlier views agree. Compared in the
same chip context, the nominal views of the slow corner were off by up to
0.303 ns at the inputs (``ring_in_data[0]`` setup), 0.234 ns at the
outputs and 0.160 ns on the insertion delays. Those of the typical and
fast corners were off by up to 0.185 ns and 0.119 ns. These figures are
the block's on-chip variation that the views now carry.

The comparison was seen to fail on two bad views of the slow corner, func
mode. With the nominal view of the earlier recipe as both files, it failed
on every group (288 differences). With the max view given as the min view
as well, every output hold check failed, by up to 0.45 ns, while the
inputs and the insertion delays still passed::

  compare: FAIL scan_out         hold   +0.4467  scan_out[8]        flat    1.3582 view    1.8049
  compare: FAIL ring_out_data    hold   +0.3900  ring_out_data[2]   flat    1.0375 view    1.4275
  compare: FAIL 53 differences over 0.025 ns for hermippe_demod_func_slow_1p08V_125C in func

This also shows that OpenSTA takes the hold analysis from the file read
with ``-min``.

Not compared
------------

The resets and ``test_occ_sel`` in every mode, and the functional data
ports in shift, are timed only by ``set_max_delay -ignore_clock_latency``.
A Liberty arc is always taken against a clock pin, so the views cannot
carry such a bound, and the script lists these ports and leaves them out.
``scan_en`` and ``test_mode`` are held by case analysis and have no timing.
The LEF, the netlist and the GDS were copied or written as before and were
not compared with anything. The views' pin capacitances, slew tables and
the SRAM pins inside the block were not checked. Output loads other than
0.020 pF were not compared.

Open
----

A clock edge sharper than the stated transition makes the block's tree
earlier than the views give (see `Clock-pin transition`_). The integration
notes therefore state a window for the clock-pin transition, from three
quarters of the characterised value up to it (60 ps to 80 ps at slow, 38 ps
to 50 ps at typ, 23 ps to 30 ps at fast). At the lower end the tree is
earlier by at most 11.7 ps at slow, 6.8 ps at typ and 3.2 ps at fast. These
figures were interpolated linearly between the points of the transition
sweep of views-t1 (0, 25, 50, 100, 150, 200 and 300 ps), not timed at the
window's ends. The views carry only the upper end (``max_transition``), so
the lower end is a requirement in the integration notes that no chip-level
check reads from the views.

The min view's clock-to-output arcs are the latest path to each output
with early delays. They agree with the earliest path within 5 ps in this
layout, but a later change that gives an output several paths of
different depth would make the min view optimistic.

Final layout (full-6)
---------------------

``make views`` ran as the last step of ``make signoff`` in run ``full-6``
(commit ac98a44) on its final layout and on the extraction of its own
sign-off run. All 18 read-backs of the nine hand-off SDC files passed, and
all nine comparisons passed the 25 ps tolerance. The largest difference was
the same kind as above::

  compare: ok   ring_in_data     setup  -0.0137  ring_in_data[2]    flat   14.7336 view   14.7199

============= ======================================= ============
corner        largest difference, func and capture    shift
============= ======================================= ============
slow          -0.0137 (``ring_in_data[2]`` setup)     -0.0070
typ           -0.0070 (``ring_in_data[2]`` setup)     -0.0040
fast          +0.0045 (``ring_out_data[2]`` setup)    -0.0024
============= ======================================= ============

Clock-pin transition
--------------------

The views were first characterised for ideal edges at the clock pins, and
the chip had to add the delay of a real edge itself. They are now written
with the transition that the chip must provide at ``clk_dsp``, ``clk_fec``,
``clk_ring`` and ``scan_clk`` (``set_input_transition`` on these ports in
both view sessions of every corner), so the clock tree paths, the
clock-to-output arcs and the input checks contain the tree's delay for that
edge. Each clock pin of the max and min views carries the value as its
``max_transition``, and the view session stops unless it marks as many
pins as the mode has clocks (``scan_clk`` is a clock in the shift view
only). The flat side of the comparison gets the same transition on the
same ports, and the data inputs keep their ideal edges.

The kit's standard-cell Liberty, and the views written from it, measure
slew between 20% and 80% of the supply. Every clock pin drives a single
``sg13g2_buf_8`` trunk buffer (three for ``scan_clk``) over the block's own
wire. The transition that the SDC's clock driver ``sg13g2_buf_8`` gives at
these pins was measured on the full-6 layout with the sign-off extraction,
with an ideal edge at its own input:

====== ========== ========== ========== ========== ================
corner clk_dsp    clk_fec    clk_ring   scan_clk   stated (20-80%)
====== ========== ========== ========== ========== ================
slow   55 ps      74 ps      68 ps      68 ps      80 ps
typ    33 ps      44 ps      41 ps      42 ps      50 ps
fast   21 ps      27 ps      25 ps      27 ps      30 ps
====== ========== ========== ========== ========== ================

The pin loads are 48 fF to 72 fF at slow, so one value serves all four
clocks. It is the heaviest pin's transition rounded up to the next 10 ps,
which leaves some room for the chip's wire to the pin. All values lie far
below the 150 ps clock-pin slew limit at typical. A single value for every
corner was not taken, because the real edge is 2.5 times sharper at fast
than at slow. With 80 ps at fast as well, the fast views would place the
tree about 20 ps later than a ``sg13g2_buf_8`` makes it, most of the 25 ps
tolerance. ``scan_clk`` takes the same value, although the SDC models its
driver as ``sg13g2_buf_4`` (124 ps at slow), so the chip must drive it as
strongly as the functional clocks.

The tree moves by the same amount in every domain, since each starts with
the same trunk buffer. Against the stated transition, the earliest and
latest clock arrival at the registers of flat timing move by the amounts
below (the functional clocks at every corner, ``scan_clk`` at slow):

====== ============ ============================ ===========================
corner stated       half the stated transition   ideal edge
====== ============ ============================ ===========================
slow   80 ps        -0.021 to -0.025 ns          -0.041 to -0.049 ns
typ    50 ps        -0.012 to -0.014 ns          -0.024 to -0.027 ns
fast   30 ps        -0.006 ns                    -0.011 to -0.013 ns
====== ============ ============================ ===========================

The stand-alone SDC files do not carry the transition. They must time the
block exactly as the mode's SDC does, which models each clock pin with
``set_driving_cell`` and is part of the released constraints. In OpenSTA a
driving cell takes precedence over ``set_input_transition`` on the same
port, and other tools let the later command replace the earlier, so the
line would either do nothing or move the block's timing away from sign-off.
The transition is a property of the Liberty views, which carry it.

Run views-t1 on the full-6 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recipe of ``make views`` ran on the final layout of ``full-6`` and the
extraction of its sign-off run, with ``eco`` and ``test-view`` left out
(``make -o eco -o test-view views`` with ``ECO_RESULTS`` and
``PARASITICS`` pointing at that run). Every session loaded the four
Liberty files of its own corner only, and the extraction of that corner::

  views: late session, cell factors 0.95 1.05, net factors 0.95 1.05, 271752 instances, clock pins at 0.080 ns
  views: libraries RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C

All 18 read-backs of the nine SDC files passed, and all nine comparisons
passed the 25 ps tolerance. The recipe took 13.4 minutes with 4 threads.
Largest differences, view minus flat, in ns (func and capture gave the same
figures at every corner):

====== ====== ======================= =================== =================== =================== ==================
corner mode   input setup             input hold          output setup        output hold         insertion
====== ====== ======================= =================== =================== =================== ==================
slow   func   -0.0137 ring_in_data[2] -0.0050 scan_in[8]  -0.0068 scan_out[8] -0.0055 scan_out[8] +0.0069 clk_fec
slow   shift  -0.0046 scan_in[8]      -0.0051 scan_in[8]  -0.0069 scan_out[8] -0.0055 scan_out[8] +0.0068 scan_clk
typ    func   -0.0071 ring_in_data[2] -0.0041 scan_in[8]  +0.0039 ring_out_2  -0.0038 scan_out[8] +0.0040 clk_fec
typ    shift  -0.0024 scan_in[6]      -0.0040 scan_in[8]  -0.0034 scan_out[8] -0.0038 scan_out[8] +0.0036 scan_clk
fast   func   -0.0022 ring_in_data[2] -0.0023 scan_in[8]  +0.0045 ring_out_2  -0.0025 scan_out[8] +0.0022 clk_dsp
fast   shift  -0.0014 scan_in[4]      -0.0022 scan_in[4]  -0.0021 scan_out[2] -0.0025 scan_out[2] +0.0015 scan_clk
====== ====== ======================= =================== =================== =================== ==================

``ring_out_2`` stands for ``ring_out_data[2]``. The differences are those
of the ideal-edge views to within 0.2 ps, so the transition costs the
views no accuracy::

  compare: 8 lines left out, 0.080 ns at the clock pins
  compare: ok   ring_in_data     setup  -0.0137  ring_in_data[2]    flat   14.7780 view   14.7643
  compare: ok   clk_fec          max    +0.0069  insertion fall      flat    3.4372 view    3.4441
  compare: PASS hermippe_demod_func_slow_1p08V_125C in func within 0.025 ns

The latest ``clk_fec`` arrival at slow is 3.346 ns for a rising edge of
80 ps, against 3.297 ns for an ideal edge in the same chip context.

The comparison was seen to fail with the ideal-edge views of the earlier
recipe (same layout, slow corner, func) compared with flat timing at the
stated 80 ps. Every group failed, by 38 ps to 58 ps, and the insertion
delays of the views were 38 ps to 47 ps short::

  compare: FAIL ring_in_data     setup  -0.0581  ring_in_data[2]    flat   14.7780 view   14.7199
  compare: FAIL scan_out         hold   -0.0499  scan_out[8]        flat    1.4001 view    1.3502
  compare: FAIL clk_ring         max    -0.0470  insertion rise      flat    3.1772 view    3.1302
  compare: FAIL 288 differences over 0.025 ns for hermippe_demod_func_slow_1p08V_125C in func

The pin count check of the view session was seen to fail on a copy of the
earlier shift view at slow with one ``clock : true`` line removed::

  Error: marker_fail.tcl, 11 one_clock_less.lib has 3 clock pins for 4 clocks

Not compared in this run: transitions other than the stated one at the
clock pins, the views against a chip's real clock net, the pin
capacitances and the ``max_transition`` values in a chip-level slew check,
and the test view, which ``test-view`` writes and this run left out. The
SDC's ``set_driving_cell`` on the data inputs is still replaced by ideal
edges on both sides.

Release 1.0.1 (full-7)
~~~~~~~~~~~~~~~~~~~~~~

``make views`` ran as the last step of ``make signoff`` in run ``full-7``
(commit 5ede6a2, the layout of full-6) with the views at the clock-pin
transition. All 18 read-backs and all nine comparisons passed, and the
largest difference was again ``ring_in_data[2]`` setup at slow, 13.7 ps
(view 14.7643 ns against flat 14.7780 ns).
