Global and detailed route (grt-1, route-1)
==========================================

Global route of the cts-1 database, with the stock repair at global route,
the stock antenna repair and ``repair_antennas -ratio_margin 30`` in
``flow/antennas.tcl``, then detailed route and ``sg13g2_fill_1`` and
``sg13g2_fill_2`` fill (no decap).

Global route has no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          141447         57479           40.64%             0 /  0 /  0
  Metal3          248751        101997           41.00%             0 /  0 /  0
  Metal4          348873         42859           12.28%             0 /  0 /  0
  Metal5          429454         37068            8.63%             0 /  0 /  0
  Total          1168525        239403           20.49%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2385640 um

Antennas: the stock repair found 109 violations and inserted 39 jumpers and
82 diodes; the repair with 30% margin then found none. The stage took 38
minutes, most of it in ``check_antennas`` on the global routes (about ten
minutes), which is now left out of the hook because ``repair_antennas``
already reports the count.

Timing at global route (func, slow corner, global-route parasitics):

========= ======== ======== ======= ===================================
clock     WNS      TNS      hold    worst endpoint
========= ======== ======== ======= ===================================
clk_dsp   -2.754   -6.811   -0.006  ``fbuf1/u_mem/A_MEN``
clk_fec   -1.267   -2.707   +0.248  ``fbuf0/u_mem/B_MEN``
clk_ring  +14.811  0        +0.243
========= ======== ======== ======= ===================================

Every failing endpoint is a memory enable of a frame buffer, driven by the
wrapper's NOR gate that forces the enable off while ``scan_en`` is high::

     1    0.010    7.121    0.084    4.234 v fbuf1/_07_/Y (sg13g2_nor2_2)
                   9.495    0.001    4.234 v fbuf1/u_mem/A_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)
                           -9.164    1.480   library setup time

The NOR gate sits 18 um from the pin and its net has 10 fF, yet the estimate
gives a slew of 7.1 ns at the gate and 9.5 ns at the pin, far beyond the
SRAM's 0.595 ns ``max_transition``, and the SRAM's setup table extrapolated
to that slew gives 9.2 ns. At the tree (placement parasitics) the same path
had +0.077 ns. The slew comes from the global-route parasitics of that one
short net, not from the logic; the extracted parasitics of the routed
database decide whether it is real (see below).

Not yet explained: why ``repair_design`` at global route left the slew, and
why ``scan_en`` reaches 3,379 pins with no buffer (``GRT-0281 Net
port_net_scan_en has a large fanout of 3379 terminals``). Case analysis holds
``scan_en`` constant in the flow's SDC, and the resizer passes constant nets
over. The ECO lifts the case analysis on ``scan_en`` and ``test_mode``
before ``repair_design``.

Routed database
---------------

Detailed route ended with no violations (``[INFO DRT-0199] Number of
violations = 0.``) after one post-route antenna round; the final antenna
check found 0 net and 0 pin violations. The design area at route is
1,298,896 um2 (59% of the core, SRAMs included). ``6_final.gds`` needed the
SRAMs' GDS (``ADDITIONAL_GDS``), which the first merge lacked (``LEF Cell
'RM_IHPSG13_2P_256x32_c2_bm_bist' has no matching GDS/OAS cell``).

With the extracted parasitics the memory-enable nets are worse, not better::

           24.934    0.000    3.968 ^ fbuf2/u_mem/A_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)
                   -22.471  -12.144   library setup time
                            -16.112   slack (VIOLATED)

so the slew on these short nets is real in this layout and is the first item
to mend (its cause was not found in this round). The unbuffered ``scan_en``
net gives 205 ns of slew at the scan enables in the sign-off run. The ECO
stage (``flow/eco.tcl``, ``make eco``) was written but not run.
