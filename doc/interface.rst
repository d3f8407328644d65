Hermippe-DEMOD interface
========================

Everything seen at the ports of ``hermippe_demod`` and in its registers is
given here. Arithmetic and framing are given in the Hermippe-DEMOD
specification, and the chip-level requirements in the Hermippe-DEMOD
integration notes.

Ports
-----

================== === ===== ======== =========== =============== =============================================================
port               dir width clock    reset, idle budget          function
================== === ===== ======== =========== =============== =============================================================
``clk_dsp``        in  1              running     period 7.518 ns datapath clock, 133 MHz
``clk_fec``        in  1              running     period 10 ns    decoder clock, 100 MHz, asynchronous
``clk_ring``       in  1              running     period 40 ns    register ring clock, 25 MHz, asynchronous
``rst_dsp_n``      in  1     async    high        120 ns          reset of the dsp domain, active low
``rst_fec_n``      in  1     async    high        120 ns          reset of the fec domain, active low
``rst_ring_n``     in  1     async    high        120 ns          reset of the ring domain, active low
``smp_data``       in  64    clk_dsp  any         3.0 ns          four complex samples, aperture k in bits [16k+15:16k], I high
``smp_valid``      in  1     clk_dsp  0           3.0 ns          sample valid, low enters a zero sample
``dec_data``       out 32    clk_fec  0           4.5 ns          codeword word
``dec_valid``      out 1     clk_fec  0           4.5 ns          word valid
``dec_sop``        out 1     clk_fec  0           4.5 ns          first word of a codeword
``dec_ready``      in  1     clk_fec  any         4.5 ns          decoder accepts the word
``ring_in_data``   in  8     clk_ring any         20 ns           ring byte from the previous node
``ring_in_valid``  in  1     clk_ring 0           20 ns           ring byte valid
``ring_out_data``  out 8     clk_ring 0           20 ns           ring byte to the next node
``ring_out_valid`` out 1     clk_ring 0           20 ns           ring byte valid
``scan_clk``       in  1              0           period 40 ns    scan shift clock, 25 MHz, shift only
``scan_en``        in  1     static   0           held            scan enable
``test_mode``      in  1     static   0           held            test mode
``test_occ_sel``   in  2     static   00          held            capture domain: 01 dsp, 10 fec, 11 ring, 00 none
``scan_in``        in  10    scan_clk any         22 ns (shift)   scan chain inputs
``scan_out``       out 10    scan_clk last flop   22 ns (shift)   scan chain outputs
================== === ===== ======== =========== =============== =============================================================

The reset, idle column gives an output's value while the reset of its domain
is asserted, and the value an input should hold while it is unused in
``func``. Each ``scan_out`` follows the last flop of its chain in every mode.
In the RTL the scan outputs are tied low, and the flow stitches the chains.

The budget of a data port is the delay outside the block, counted from the
mean clock arrival at the block's registers, that the port's timing allows
as a maximum. The minimum outside delay is 0 ns for every port, so the chip
must not change an input before that arrival. Clock rows give the period, and
reset rows the minimum time low. Budgets hold at every corner
under these conditions:

* Every input is driven by the equivalent of ``sg13g2_buf_4``, and the clock
  inputs by ``sg13g2_buf_8``.
* Every output sees 20 fF.
* The clocks carry a setup uncertainty of 3% of their period and a hold
  uncertainty of 50 ps, with 5% on-chip variation on cells and wires.

The sample, decoder and ring ports carry their budgets in ``func`` and
``capture``, and the scan ports in ``shift``. In ``func`` and ``capture`` the tester holds
``scan_in`` and does not read ``scan_out``. In ``shift`` the tester holds
the data inputs and does not read the data outputs. Static ports hold their
value through a mode and change only as the tester protocol allows.

Every output is driven by a register. Data inputs are registered at the pins,
except ``dec_ready``, which enters the reader's skid buffer control,
and ``ring_in_data`` and ``ring_in_valid``, which the ring node decodes in
the cycle they arrive. The resets and ``test_occ_sel`` enter two-flop
synchronizers. ``test_mode`` and ``scan_en`` enter synchronizers in the
clock controllers as well, and also select the clocks and the scan path
directly.

Decoder port
------------

A word is transferred on a rising edge of ``clk_fec`` with ``dec_valid`` and
``dec_ready`` both high. Once ``dec_valid`` is high, ``dec_data``,
``dec_sop`` and ``dec_valid`` hold until the transfer, except in reset. A
codeword is 256 words in address order of its frame buffer, word 0 with
``dec_sop`` high. Word ``a`` holds codeword symbols ``a + 256p`` in bits
``[4p+3:4p]``, each a 4-bit two's complement soft value. ``dec_ready`` may
change in any cycle and may be high without ``dec_valid``. Words of
consecutive codewords may follow without a gap.

While ``rst_fec_n`` is asserted, ``dec_valid`` is low. A ``rst_dsp_n`` reaches
the reader as a partner reset, which is registered on the first ``clk_fec``
edge after ``rst_dsp_n`` falls (or on the second, when the fall lies within
the setup or hold window of the first). ``dec_valid`` falls on the next edge
and stays low until the reset ends. A word offered before that edge can still
be transferred on it, and a codeword whose last word is transferred there is
complete and counted in ``CW_COUNT``. Otherwise the codeword being read is
abandoned. Its remaining words are not sent, and the next codeword sent
begins with ``dec_sop``. ``dec_data`` is cleared by ``rst_fec_n``. During a
``rst_dsp_n`` reset it keeps the last word offered before ``dec_valid`` fell.

Register ring
-------------

The ring carries packets of four bytes, one byte per ``clk_ring`` cycle with
``ring_in_valid`` high. The byte counter restarts whenever
``ring_in_valid`` is low, so a packet is four consecutive valid bytes.

===== ========================================================================
byte  contents
===== ========================================================================
0     header: bit 7 read (1) or write (0), bit 6 done, bits 5:0 node number
1     register address
2     data bits 15:8
3     data bits 7:0
===== ========================================================================

The node forwards every byte to ``ring_out_data`` one cycle later. A packet
whose node number is 5 and whose done bit is clear is taken by this node: it
sets the done bit, and a write stores data into the addressed register while
a read replaces bytes 2 and 3 with the register's value at the time byte 1
arrived. Other packets pass unchanged. A write to a read-only or unused
address changes nothing, and a read of an unused address returns 0. Both set
the done bit. A packet cut short by ``ring_in_valid`` falling has no effect,
and its bytes leave as they would in a whole packet up to the cut (a header
for this node with the done bit set, byte 2 of a read replaced).

During ``rst_ring_n``, ``ring_out_valid`` is low and input bytes are ignored.
The node leaves its reset on the second ``clk_ring`` edge after
``rst_ring_n`` rises (counted from the first edge whose setup window the rise
clears), so the bytes on those two edges are ignored as well. The byte
counter has no reset and counts through ``rst_ring_n``. A packet whose first
byte arrives during the reset or on one of those two edges is therefore
neither taken nor forwarded, in any of its bytes, and must be sent again. The
next packet is framed, taken and forwarded as usual, whether or not an idle
cycle comes before it, so the ring master need not wait after the release.
After power-up the byte counter is valid from the first idle cycle.

Registers
---------

Registers are 16 bits. Unlisted bits read 0.

======= =============== ===== ======== ===================================================================
address name            type  reset    fields
======= =============== ===== ======== ===================================================================
0x00    ``ID``          ro    0xD3A4   block identifier
0x01    ``CONTROL``     rw    0x0003   bit 0 ``EST_EN``, bit 1 ``EQ_EN``, bit 2 ``DEC_HOLD``, bits 7:4 ``AP_OFF`` (from release 1.1)
0x02    ``EST_STEP``    rw    0x0001   bits 2:0 ``EST_MU``
0x03    ``EQ_STEP``     rw    0x0003   bits 3:0 ``EQ_MU``
0x04    ``EQ_RADIUS``   rw    0x4000   bits 15:0 ``EQ_RADIUS`` (unsigned)
0x05    ``SYNC_CFG``    rw    0x0033   bits 2:0 ``SYNC_THR``, bits 6:4 ``SYNC_LOSS``
0x10    ``STATUS``      ro    0x0000   bit 0 locked, bit 1 symbol phase, bits 3:2 framer state (0 SEARCH, 1 VERIFY, 2 LOCK)
0x11    ``CW_COUNT``    ro    0x0000   codewords completed at the decoder port, modulo 2**16
0x12    ``DROP_COUNT``  ro    0x0000   codewords dropped at a full queue, modulo 2**16
0x13    ``LOSS_COUNT``  ro    0x0000   sync losses, modulo 2**16
0x14    ``EVENT``       rw1c  0x0000   bit 0 sync lost, bit 1 codeword dropped, a written 1 clears the bit
======= =============== ===== ======== ===================================================================

``DEC_HOLD`` stops the reader before it starts another codeword, and the
codeword in progress is finished. The dsp domain uses ``AP_OFF``,
``EST_EN``, ``EQ_EN``, ``EST_MU``, ``EQ_MU``, ``EQ_RADIUS``, ``SYNC_THR``
and ``SYNC_LOSS``, and the fec domain uses ``DEC_HOLD``.

``AP_OFF`` exists from release 1.1 on. In release 1.0, bits 7:4 of
``CONTROL`` read 0 and writes to them have no effect. A write to ``CONTROL``
sets all of its fields, so a write that changes ``AP_OFF`` must carry the
current ``EST_EN``, ``EQ_EN`` and ``DEC_HOLD`` (0x0043 removes aperture 2
and keeps the reset values of the others).

Removing apertures
~~~~~~~~~~~~~~~~~~

Bit ``k`` of ``AP_OFF`` set removes aperture ``k``. Its sample register
takes a zero sample in every cycle, whatever ``smp_data`` and ``smp_valid``
hold, so the aperture adds exactly 0 to the combined signal and to its own
correlation. The other apertures are taken as usual, and ``smp_valid`` keeps
its meaning for them. While all four apertures are removed, every cycle
counts as invalid, exactly as with ``smp_valid`` low.

``AP_OFF`` reaches the datapath on the dsp configuration transfer. Counted
from ``R0``, the ``clk_ring`` edge at which byte 3 of the write is on
``ring_in_data``:

========================================== ======================================================================
step                                       edge
========================================== ======================================================================
ring register ``AP_OFF`` loads             ``R0``, and reads back the new value from then on
held bus loads and ``req`` toggles         ``R0 + 1`` ``clk_ring``, when no transfer is in flight
first synchronizer flop takes ``req``      ``D1``, the first ``clk_dsp`` edge after ``R0 + 1``, or the next one when ``req`` changes inside its setup and hold window
second synchronizer flop                   ``D1 + 1``
dsp copy of ``AP_OFF`` loads               ``D1 + 2``
sample register takes the first zero       ``D1 + 3``
========================================== ======================================================================

The first zero sample is therefore the one presented at the fourth ``clk_dsp``
edge after ``R0 + 1`` (the fifth when the synchronizer resolves late), which
is the 9th or 10th ``clk_dsp`` edge after ``R0`` (up to the 11th). In time
this is 62.6 ns to 70.1 ns after ``R0``, and up to 77.6 ns with a late
synchronizer (each plus the clock-to-output delay of ``req``), so always
within two ``clk_ring`` cycles. The last sample of the aperture that is still
taken is the one presented one edge earlier. Restoring an aperture takes the
same path, and its first sample is the one presented at the same edge.

Every dsp field loads with this dsp copy at ``D1 + 2`` and acts at its
pipeline stage from then on. The first sample that uses the new value is:

=========================== ==========================================================================================
field                       first sample that uses the new value
=========================== ==========================================================================================
``AP_OFF``                  the one presented at ``D1 + 3``
``EQ_RADIUS``               the one presented at ``D1 - 6`` in its modulus error, and at ``D1 - 7`` in the sign rule of its gradient and step
``EQ_EN``, ``EQ_MU``        the one presented at ``D1 - 10``, in its tap update
``SYNC_THR``, ``SYNC_LOSS`` the framer's decision on the first symbol slot ``s`` whose sample ``2s + 1`` is presented at ``D1 - 10`` or later
``EST_EN``, ``EST_MU``      sample ``256m``, where window ``m`` is the first whose boundary follows a shadow weight load of the aperture at ``D1 + 3`` or later (the last load of aperture ``k`` before that boundary is at the edge that presents sample ``256m - 13 + 4k``)
=========================== ==========================================================================================

The transfer starts on ``R0 + 1`` after every write, including a write in the
packet right after another configuration write, because the acknowledgement of
the earlier transfer is back in the ring within three ``clk_ring`` edges of
its start. Only the whole configuration sent again after a reset can still be
in flight at ``R0``. The transfer then starts on the edge after its
acknowledgement, at most ``R0 + 4``, and the steps above follow from that
edge.

Resets follow the existing resend rules. A ``rst_ring_n`` returns
``AP_OFF`` to 0000 in the ring and in the dsp copy, so every aperture is in
use until ``AP_OFF`` is written again. During a ``rst_dsp_n`` the dsp copy
holds 0000, and the ring sends the whole configuration again when the reset
ends. The removed apertures then enter zeros again from sample 18 to 24 (a
little later with a late synchronizer), and the samples before that take
every aperture. A ``rst_fec_n`` does not touch ``AP_OFF``.

A removed aperture's weight decays towards zero window by window from the
third window boundary after the removal, and halves every window at the
reset ``EST_MU`` of 1. When the aperture is restored, its correlation with
the signal of the others brings its weight back at the estimator's normal
rate, with no reset. With all four removed the weights hold. The update law
is given in the Hermippe-DEMOD specification (section Estimator, removed
apertures).

Where requests meet
-------------------

============================================================================== ==============================================================================================
case                                                                           outcome
============================================================================== ==============================================================================================
ring write to a configuration register                                         The ring register changes at once and reads back the new value. The value reaches the dsp and fec copies in the next transfer. While a transfer is in flight the bus holds the earlier value, and a further transfer starts after the acknowledgement. The copies therefore follow the ring registers within two transfers (under 40 ``clk_ring`` cycles).
ring write of 1 to an ``EVENT`` bit in the cycle its hardware event arrives    The set wins and the bit stays 1.
read of a counter while it counts                                              A status read returns the latest snapshot. Snapshots of every status register of one domain are taken in one cycle of that domain, so the fields of one snapshot agree with each other. A snapshot is at most 20 ``clk_ring`` cycles old.
codeword start with the queue full                                             The codeword is dropped whole, ``DROP_COUNT`` increments and ``EVENT`` bit 1 is set. Codewords already queued are sent intact.
decoder back-pressure                                                          ``dec_data`` holds. The queue absorbs four codewords, then codewords are dropped as above. Nothing already written is overwritten.
``DEC_HOLD`` set mid-codeword                                                  The codeword is finished, and no further codeword starts until ``DEC_HOLD`` is cleared.
reset of one domain mid-transfer                                               The codeword being written or read is abandoned, pointers clear on both sides, and the configuration is sent again (Resets section of the Hermippe-DEMOD specification).
configuration transfer against a dsp or fec reset                              The receiving copy resets to the defaults, the ring sees the partner reset, and the whole configuration is sent again once it ends.
``rst_ring_n`` asserted as a dsp or fec copy is being loaded                   The copy takes the whole value on the bus, which the reset does not change, and returns to the defaults on the next edge of its clock. The whole configuration is sent again after the reset.
sync loss or drop against ``rst_ring_n``                                       An event that occurs while ``rst_ring_n`` is asserted, as seen in its domain, or whose snapshot has not reached the ring node when it is asserted, is not shown in ``EVENT``. The counters keep it.
two packets for this node back to back                                         Each is taken in order. There is no limit on packet rate.
``AP_OFF`` written mid-codeword                                                The codeword goes on without a gap and the symbol stream does not move. From the sample given in `Removing apertures`_ the removed aperture adds nothing, and the rest of the codeword is combined from the apertures still in use. The write itself drops no symbol and no codeword.
all four apertures removed                                                     Every cycle counts as invalid, so no estimator window is used and the weights and taps hold. The combined signal is 0, the framer misses the following markers and returns to SEARCH at the ``SYNC_LOSS``-th miss (``LOSS_COUNT``, ``EVENT`` bit 0), exactly as with ``smp_valid`` held low. The block resumes when an aperture is restored.
an aperture restored                                                           Its samples are taken from the sample given in `Removing apertures`_. Its correlation with the signal of the others brings its weight back at the estimator's normal rate, with no reset. After all four were removed, the weights resume from their held values. The framer stays in LOCK if fewer than ``SYNC_LOSS`` markers were missed, and otherwise locks again from SEARCH, in VERIFY at the first marker after the restore and in LOCK at the second, so codewords are correct again within two frames (about 33 windows of 256 samples).
============================================================================== ==============================================================================================

Status from the dsp and fec domains crosses as a held snapshot qualified by a
toggle synchronizer. Configuration to the dsp and fec domains crosses as a
held bus qualified by a toggle synchronizer, and the ring node sends the whole
configuration after its own reset and after either partner reset ends. The
held bus and the snapshot have no reset and keep their values through every
reset, so a copy is always taken from a whole value. The handshake is given
in the Crossings section of the Hermippe-DEMOD specification.

Scan chains
-----------

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 7 hold
the registers of the ``clk_dsp`` domain, chain 8 those of the ``clk_fec``
domain and chain 9 those of the ``clk_ring`` domain. In ``shift``,
``scan_clk`` clocks every scan flop. The chain lengths are those of the STIL
view, and the tester protocol is given in the Hermippe-DEMOD integration
notes (section Tester protocol).

Speed grade 150
---------------

Level ``demod_150`` is the same block for a 75 MBd uplink, with ``clk_dsp``
at 6.667 ns (150 MHz). Its ports, pin places, registers, scan chains and
port budgets in ns are those above, and every latency counted in edges of
one clock is unchanged. Figures that count one clock against another, or
that are given in ns, move with the period:

======================================================================== ==================== ====================
figure                                                                   ``clk_dsp`` 7.518 ns ``clk_dsp`` 6.667 ns
======================================================================== ==================== ====================
sample rate per aperture                                                 133 Msample/s        150 Msample/s
``AP_OFF`` write to the first changed sample, from ``R0``                62.6 to 70.1 ns      60.0 to 66.7 ns
the same with a late synchronizer                                        up to 77.6 ns        up to 73.3 ns
first zero sample after ``rst_dsp_n`` for a removed aperture             sample 18 to 24      sample 20 to 26
frame of 4,160 samples in ``clk_fec`` cycles                             3,127                2,773
marker's last sample to the first ``dec_sop``, in ``clk_dsp`` cycles     4,121.6 to 4,123.0   4,123.0 to 4,124.5
======================================================================== ==================== ====================

The ``AP_OFF`` figures follow from the steps of `Removing apertures`_: the
first changed sample is presented more than ``T + 3P`` and at most ``T +
4P`` after ``R0``, with ``T`` the ``clk_ring`` and ``P`` the ``clk_dsp``
period, each plus the clock-to-output delay of ``req``. After ``rst_dsp_n``
the first zero is sample ``floor(3T/P) + 3`` to ``floor(4T/P) + 3``, one
later with a late synchronizer. At 6.667 ns six ``clk_dsp`` periods are
within 2 ps of one ``clk_ring`` period, so sample 20 needs the two clocks'
edges within 6 ps of each other, and the simulation over the clock phases
(``make ap-off-timing-sims``) saw samples 21 to 26.

The ``dec_sop`` figures hold when the reader is free. The write pointer
advances 4,111 ``clk_dsp`` edges after the last sample of the marker is
presented, and the reader offers word 0 on the ninth ``clk_fec`` edge after
that advance, 80 to 90 ns later (30.99 to 31.00 us after the marker at 7.518
ns, 27.49 to 27.50 us at 6.667 ns). When the pointer changes inside the
synchronizer's setup and hold window, word 0 comes one ``clk_fec`` edge
later than the table gives. With ``dec_ready`` high, word 255 is transferred
on the 265th ``clk_fec`` edge after the pointer advance, against 2,773
cycles per frame, so the decoder port still keeps up with the block by a
wide margin. Snapshot ages and configuration transfers are counted in
``clk_ring`` cycles and do not move.
