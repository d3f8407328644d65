Floorplan
=========

The block is a 1.6:1 rectangle, long side east-west. Eight SRAMs sit in
facing pairs along the north and south edges, and the logic fills a band
across the die between them in the order of the data flow, from the sample
pins on the west edge to the decoder pins on the east edge.

Outline
-------

The outline is frozen at release 1.0's. Its core was sized from the
synthesized netlist at 52% starting utilization, standard cells and SRAMs
over the core as the flow's floorplan counts them, with the synthesis
buffers removed, and the ``die_area_um2`` limit holds that die. Both levels
set it in ``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``). The repaired
netlist starts at 53.2% in it (run ``full-16b``), which the own floorplan check reports.

================================ ==================
item                             value
================================ ==================
SRAM area (eight macros)         670,405 um2
core                             1882.56 x 1175.58 um
die                              1902.72 x 1198.26 um, 2,279,953 um2
margin to the die edge           10.08 um east and west, 11.34 um north and south
================================ ==================

The core width and height are whole 0.48 um sites and 3.78 um rows, and
the margins are 10 um rounded up to whole sites and rows.

SRAM placement
--------------

============== ============================================ ============
macro          place                                        orientation
============== ============================================ ============
``xbank0``     north edge, west end                         R0
``ybank0``     below ``xbank0`` across a 100 um channel,    MX
               at the east end of its span
``xbank1``     south edge, west end                         MX
``ybank1``     above ``xbank1`` across a 100 um channel,    R0
               at the east end of its span
``fbuf0``      north edge, east end                         R0
``fbuf1``      below ``fbuf0`` across a 100 um channel      MX
``fbuf3``      south edge, east end                         MX
``fbuf2``      above ``fbuf3`` across a 100 um channel      R0
============== ============================================ ============

Every SRAM keeps its long side east-west, so its Metal4 supply pins cross the
Metal5 straps. The signal pins of a macro lie along its bottom edge in R0, and each
pair is turned so that both rows of pins face the channel between them, where
the read and write registers of both banks are placed. The ``y`` banks are
shorter than the ``x`` banks (416.64 against 784.48 um), so the west part of
each west channel opens toward the combiner at the sample pins.

A halo of 4 um on the pin edge and 10 um on the other edges keeps cells off
the macro boundary. A soft blockage 30 um deep at each end of a channel keeps
global placement from packing the channel mouths, which global routing needs
for the wires into the channel.

Band and regions
----------------

The west stacks (``xbank`` over ``ybank``) take 337.6 um from each edge and
the east stacks (two ``fbuf``) 374 um, so the band between them is about
504 um high in the west and 431 um in the east. Between the stacks a centre
column of about 400 um runs from the north to the south edge.

=========================== ===========================================================
region                      contents
=========================== ===========================================================
west band                   ``smp_in``, ``combiner``, estimator correlator and update
centre                      ``equalizer``, ``detector``, ``framer``
east band                   ``deinterleaver``, ``fec_reader``, ``buf_sync``
centre column, north        ``ring_node``, ``cfg_sync``, ``status_sync``
channels                    SRAM read and write registers of their banks
=========================== ===========================================================

No region is fenced. The placer puts each unit where its connections pull
it, and the region density limit of 70% after global placement is checked
by ``scripts/check_floorplan.tcl``.

Pins
----

============================== ================== =====================
ports                          edge               place
============================== ================== =====================
``smp_data``, ``smp_valid``    west               mid-height
``dec_*``                      east               mid-height
``ring_*``                     north              middle
clocks, resets, test           west               between ``xbank1`` and the band
============================== ================== =====================

Signal pins are on Metal2 (north and south edges) and Metal3 (west and east
edges).

Power grid
----------

Metal1 follow-pin rails carry the rows and are joined to TopMetal1 stripes by
via stacks at every crossing. Metal5 straps run over every SRAM across its
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and are joined to the
TopMetal1 stripes above them. The TopMetal1 stripes are the block's supply
pins. Metal5 carries no core stripe, since it runs parallel to the rails and
is the only signal layer above the SRAMs. TopMetal2 is left to the chip.
