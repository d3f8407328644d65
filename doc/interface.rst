Hermippe-DEMOD interface
========================

Everything seen at the ports of ``hermippe_demod`` and in its registers is
given here. Arithmetic and framing are in ``specification.rst``.

Ports
-----

=================== ===== ===== =========== ========================================================
port                dir   width clock       function
=================== ===== ===== =========== ========================================================
``clk_dsp``         in    1                 datapath clock, 133 MHz (7.518 ns)
``clk_fec``         in    1                 decoder clock, 100 MHz, asynchronous
``clk_ring``        in    1                 register ring clock, 25 MHz, asynchronous
``rst_dsp_n``       in    1     async       reset of the dsp domain, active low
``rst_fec_n``       in    1     async       reset of the fec domain, active low
``rst_ring_n``      in    1     async       reset of the ring domain, active low
``smp_data``        in    64    clk_dsp     four complex samples, aperture k in bits [16k+15:16k], I high
``smp_valid``       in    1     clk_dsp     sample valid; low enters a zero sample
``dec_data``        out   32    clk_fec     codeword word
``dec_valid``       out   1     clk_fec     word valid
``dec_sop``         out   1     clk_fec     first word of a codeword
``dec_ready``       in    1     clk_fec     decoder accepts the word
``ring_in_data``    in    8     clk_ring    ring byte from the previous node
``ring_in_valid``   in    1     clk_ring    ring byte valid
``ring_out_data``   out   8     clk_ring    ring byte to the next node
``ring_out_valid``  out   1     clk_ring    ring byte valid
``scan_clk``        in    1                 scan shift clock, 25 MHz, shift mode only
``scan_en``         in    1     scan_clk    scan enable
``test_mode``       in    1     static      test mode
``test_occ_sel``    in    2     static      capture domain: 01 dsp, 10 fec, 11 ring, 00 none
``scan_in``         in    10    scan_clk    scan chain inputs
``scan_out``        out   10    scan_clk    scan chain outputs, low until the chains are stitched
=================== ===== ===== =========== ========================================================

Every output is driven by a register. Inputs are registered at the pins,
except ``dec_ready``, which enters the reader's skid buffer control.

Decoder port
------------

A word is transferred on a rising edge of ``clk_fec`` with ``dec_valid`` and
``dec_ready`` both high. Once ``dec_valid`` is high, ``dec_data``,
``dec_sop`` and ``dec_valid`` hold until the transfer, except in reset. A
codeword is 256 words in address order of its frame buffer, word 0 with
``dec_sop`` high; word ``a`` holds codeword symbols ``a + 256p`` in bits
``[4p+3:4p]``, each a 4-bit two's complement soft value. ``dec_ready`` may
change in any cycle and may be high without ``dec_valid``. Words of
consecutive codewords may follow without a gap.

While ``rst_fec_n`` or the partner ``rst_dsp_n`` is asserted (as seen in the
fec domain), ``dec_valid`` is low, and the codeword being read is abandoned;
its remaining words are never sent. The next codeword sent begins with
``dec_sop``.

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
address changes nothing, and a read of an unused address returns 0; both set
the done bit. A packet cut short by ``ring_in_valid`` falling is forwarded as
received and has no effect. During ``rst_ring_n``, ``ring_out_valid`` is low
and input bytes are ignored.

Registers
---------

Registers are 16 bits. Unlisted bits read 0.

======= =============== ===== ======== ===================================================================
address name            type  reset    fields
======= =============== ===== ======== ===================================================================
0x00    ``ID``          ro    0xD3A4   block identifier
0x01    ``CONTROL``     rw    0x0003   bit 0 ``EST_EN``, bit 1 ``EQ_EN``, bit 2 ``DEC_HOLD``
0x02    ``EST_STEP``    rw    0x0001   bits 2:0 ``EST_MU``
0x03    ``EQ_STEP``     rw    0x0003   bits 3:0 ``EQ_MU``
0x04    ``EQ_RADIUS``   rw    0x4000   bits 15:0 ``EQ_RADIUS`` (unsigned)
0x05    ``SYNC_CFG``    rw    0x0033   bits 2:0 ``SYNC_THR``, bits 6:4 ``SYNC_LOSS``
0x10    ``STATUS``      ro    0x0000   bit 0 locked, bit 1 symbol phase, bits 3:2 framer state (0 SEARCH, 1 VERIFY, 2 LOCK)
0x11    ``CW_COUNT``    ro    0x0000   codewords completed at the decoder port, modulo 2**16
0x12    ``DROP_COUNT``  ro    0x0000   codewords dropped at a full queue, modulo 2**16
0x13    ``LOSS_COUNT``  ro    0x0000   sync losses, modulo 2**16
0x14    ``EVENT``       rw1c  0x0000   bit 0 sync lost, bit 1 codeword dropped; a written 1 clears the bit
======= =============== ===== ======== ===================================================================

``DEC_HOLD`` stops the reader before it starts another codeword; the
codeword in progress is finished. The dsp domain uses ``EST_EN``,
``EQ_EN``, ``EST_MU``, ``EQ_MU``, ``EQ_RADIUS``, ``SYNC_THR`` and
``SYNC_LOSS``; the fec domain uses ``DEC_HOLD``.

Where requests meet
-------------------

============================================================================== ==============================================================================================
case                                                                           outcome
============================================================================== ==============================================================================================
ring write to a configuration register                                         The ring register changes at once and reads back the new value. The value reaches the dsp and fec copies in the next transfer; while a transfer is in flight the bus holds the earlier value, and a further transfer starts after the acknowledgement. The copies therefore follow the ring registers within two transfers (under 40 ``clk_ring`` cycles).
ring write of 1 to an ``EVENT`` bit in the cycle its hardware event arrives    The set wins and the bit stays 1.
read of a counter while it counts                                              A status read returns the latest snapshot. Snapshots of every status register of one domain are taken in one cycle of that domain, so the fields of one snapshot agree with each other. A snapshot is at most 20 ``clk_ring`` cycles old.
codeword start with the queue full                                             The codeword is dropped whole, ``DROP_COUNT`` increments and ``EVENT`` bit 1 is set. Codewords already queued are sent intact.
decoder back-pressure                                                          ``dec_data`` holds; the queue absorbs four codewords, then codewords are dropped as above. Nothing already written is overwritten.
``DEC_HOLD`` set mid-codeword                                                  The codeword is finished; no further codeword starts until ``DEC_HOLD`` is cleared.
reset of one domain mid-transfer                                               As in the reset table of ``specification.rst``: the codeword being written or read is abandoned, pointers clear on both sides, and the configuration is sent again.
configuration transfer against a dsp or fec reset                              The receiving copy resets to the defaults, the ring sees the partner reset, and the whole configuration is sent again once it ends.
``rst_ring_n`` asserted as a dsp or fec copy is being loaded                   The copy takes the whole value on the bus, which the reset does not change, and returns to the defaults on the next edge of its clock. The whole configuration is sent again after the reset.
two packets for this node back to back                                         Each is taken in order; there is no limit on packet rate.
============================================================================== ==============================================================================================

Status from the dsp and fec domains crosses as a held snapshot qualified by a
toggle synchronizer. Configuration to the dsp and fec domains crosses as a
held bus qualified by a toggle synchronizer; the ring node sends the whole
configuration after its own reset and after either partner reset ends. The
held bus and the snapshot have no reset and keep their values through every
reset, so a copy is always taken from a whole value. The handshake is given
in the Crossings section of the Hermippe-DEMOD specification.

Tester protocol
---------------

See the clock controller section of ``specification.rst``. In ``shift``,
``scan_clk`` clocks every scan flop and ``scan_in[c]`` enters chain ``c``;
chains 0 to 7 are in the dsp domain, chain 8 in the fec domain and chain 9
in the ring domain.
