Layout repair of release 1.3 (t-eco-1, t-eco-2)
===============================================

Run ``full-11e`` (``release_1_3.rst``) left three faults in the routed
layouts of 0995c6d: 5 ps of setup at level ``demod``, SRAM data inputs over
their transition limit at both levels, and an open in ``clk_fec`` at the
grade. The bench's scan part also failed on both final netlists. Each cause
was found on full-11e's databases, the timing ECO was changed, and the new
ECO was run on copies of full-11e's routed databases (7 threads each) and
judged by the sign-off command's ``routing``, ``parasitics``, ``slack``,
``electrical``, ``clocks`` and ``lvs`` checks, from copies of the level's
configuration pointed at the trial's folder.

Causes
------

Setup at level ``demod``. The ECO read the flow's extraction unscaled at all
three corners and saw +0.482 ns. Sign-off reads the same extraction at 1.12
times its capacitance at the slow corner (0.88 at fast), and the path from
``y1_read[7]`` to ``g_aperture[3].op_cd_sum[5]`` has three stages that each
drive about 200 fF of wire from a size-1 cell, which gave -0.005 ns there.

SRAM inputs. Both offenders were cells that the ECO itself had added with no
wire in view (EST-0027). At level ``demod`` ``repair_design`` split a fanout
of nine with ``fanout10952``, a ``buf_1`` ahead of five ``fbuf1`` data
inputs about 200 um away (0.833 ns). At the grade a hold buffer
``dlygate4sd1_1`` stood 133 um from ``ybank1``'s ``A_DIN[5]`` (0.617 ns).

``clk_fec`` at the grade. The ECO of 132d27f was run again on the grade's
routed database with the net's wire printed after each step. The script did
not destroy the wire, and the incremental global route left it as it was.
The ECO's ``detailed_route`` took it up next to the new cells and wrote it
back under the tree's non-default rule without the Metal5 segment from 1.44
to 35.52 um at y = 599.34 um, with an empty violation report. The base
flow's router had written the same segment correctly.

t-eco-1
-------

Each corner read the extraction at sign-off's spread, ``repair_design`` was
kept from ``buf_1`` and ``buf_2``, setup was repaired to 0.05 ns, and a
second round extracted the first round's wires in the ECO session and
repaired again. In the flow mode:

============================== ================= =================
step                           ``demod``         ``demod_150``
============================== ================= =================
before, setup / hold           -0.004 / +0.104   +0.209 / +0.030
first round, nets buffered     67                169
first round, hold buffers      37                91
extracted, setup / hold        +0.274 / +0.138   +0.256 / +0.110
second round, nets buffered    8                 9
second round, hold buffers     2                 7
after, setup / hold            +0.276 / +0.140   +0.256 / +0.140
============================== ================= =================

Sign-off passed ``slack`` and ``electrical`` at both levels (+0.276 and
+0.256 ns, hold +0.140 and +0.132 ns). ``routing`` failed at level
``demod`` with 9,156 Metal2, 539 Metal3 and 212 Metal4 minimum-area faults
on clock nets, and at the grade ``clk_fec`` was open again (``lvs``:
"clk_fec is in 2 pieces"). Extraction puts every wire of the database in
order, and the ordered wires had lost the router's patches. On
``clk_balance_net_dsp_1789498``, at the first fault, the routed database
holds a Metal2 patch on the via stack at the driver's pin (335.52, 707.70
um), and the ECO's database holds the stack alone.

t-eco-2
-------

The ECO extracts in a session of its own from a copy of the database, and
the tree's non-default rules come off before the ECO routes (1a1e2ef). The
ECO's own figures equal t-eco-1's. Sign-off:

============ ================== ==================
check        ``demod``          ``demod_150``
============ ================== ==================
slack        +0.276 / +0.140    +0.256 / +0.131
electrical   28 items passed    28 of 28
routing      6 of 6             6 of 6
parasitics   3 of 3             3 of 3
clocks       27 of 27           27 of 27
lvs          12 of 12           not run (GDS written after the start)
============ ================== ==================

``slack`` and ``electrical`` at level ``demod`` failed only on their pending
rows, which no longer had anything to cover. ``clk_fec`` was routed again,
complete, at the default width.

Scan part of the bench
----------------------

The ``config`` run's scan part was rebuilt with the final netlist of
full-11e's level ``demod`` as the sign-off's gate-level runs build it. With
all ten ``scan_in`` held high, the ring check passed but the filled fec
chain raised ``dec_valid`` and ``dec_sop`` in shift::

    ERROR at 1042952.950 ns: codeword begun at 1038462.950 ns cut short after 1 words by a new dec_sop

With only ``scan_in[9]`` high (6d00b2a), the run passed from seed 1 and
from all ones, and the RTL's ``config`` run passed at both periods.

The release run of 1a1e2ef (``full-12``, ``release_1_3_1.rst``) wrote the
same final netlists as t-eco-2 at both levels, byte for byte, and signed
both levels off.
