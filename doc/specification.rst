Hermippe-DEMOD specification
============================

Hermippe-DEMOD is a four-aperture DPSK uplink demodulator. It takes one
complex sample per aperture per ``clk_dsp`` cycle from the ADC capture block,
combines the four apertures with adaptive weights, equalizes the combined
signal, detects DPSK symbols, finds the frame marker and hands each
deinterleaved codeword to the LDPC decoder on ``clk_fec``. Control and status
travel on a daisy-chained register ring on ``clk_ring``. The block is one
flat level (``demod``, top module ``hermippe_demod``) in IHP SG13G2 with
eight SRAMs and 45,707 placed cells in its final layout (46,668 at level
``demod_150``, run ``full-16b``), against the requirement of about 32,000
(section Size).

Ports, registers and the ring protocol are specified in ``interface.rst``.
This document fixes the arithmetic, the pipelines, the framing, the clocking
and resets, the floorplan and the budgets.

Notation
--------

All datapath values are two's complement integers. The following operators
are used throughout, and the reference model (``model/demod_model.py``)
implements exactly these.

============== =============================================================
operator       meaning
============== =============================================================
``asr(v, s)``  arithmetic shift right, ``floor(v / 2**s)``
``rnd(v, s)``  round half up, ``asr(v + 2**(s-1), s)``; ``rnd(v, 0) = v``
``rnz(v, s)``  ``rnd(v, s)``, except that a nonzero ``v`` that rounds to 0 gives its sign (1 or -1)
``sat(v, w)``  clamp to ``[-2**(w-1), 2**(w-1) - 1]``
``conj(a)``    ``(a.i, -a.q)``
``a * b``      exact complex product ``(a.i*b.i - a.q*b.q, a.i*b.q + a.q*b.i)``
============== =============================================================

Operators on a complex value act on both components. Complex products are
built from three real multiplies where that saves area; the result is the
exact product in every case.

Sample stream and indices
-------------------------

The block takes one sample on every ``clk_dsp`` rising edge. Aperture ``k``
of ``smp_data`` is bits ``[16k+15:16k]``, I in the upper byte and Q in the
lower, so ``x_k.i = smp_data[16k+15:16k+8]`` and
``x_k.q = smp_data[16k+7:16k]``. A cycle with ``smp_valid`` low enters a zero
sample in all four apertures, and that sample is invalid. Every counter
advances as usual, so time passes and the sample indices stay tied to the
cycles. There is no stall anywhere in the datapath.

An invalid sample stops adaptation only. The estimator discards every window
that contains one, and the equalizer takes no update that depends on one. The
detector, the framer and the symbol strobes treat it as any other sample.
Samples of index ``n < 0`` count as valid.

From release 1.1, ``AP_OFF`` (bits 7:4 of ``CONTROL``) removes apertures.
While bit ``k`` of the dsp copy is set, ``x_k[n] = 0`` for every sample,
whatever ``smp_valid`` holds. A sample is valid when ``smp_valid`` is high
and at least one aperture is in use, so while all four are removed every
sample is invalid, exactly as with ``smp_valid`` low. The cycle from which a
write takes effect is given in ``interface.rst`` (section Removing
apertures).

Samples are numbered from the release of the ``clk_dsp`` reset. Let ``E0`` be
the first rising edge of ``clk_dsp`` at which ``rst_dsp_n`` is sampled high by
the reset synchronizer (the input must rise at least 1 ns before ``E0``).
The sample presented at the third rising edge, ``E0`` counted as the first,
is sample ``n = 0``. Every quantity of a sample index ``n < 0`` is zero.

Windows are 256 samples: window ``m`` holds samples ``256m`` to ``256m+255``,
and ``j = n mod 256`` is the position in the window. Symbols are pairs of
samples: symbol slot ``s`` holds samples ``2s`` and ``2s+1``.

Combiner
--------

Weights are complex, 10 bits per component, with ``256`` standing for 1.0.
Every weight resets to ``(64, 0)``. For each window ``m`` the combiner uses
one set of active weights ``w_k(m)``::

    y[n] = sat(rnd(sum_k w_k(m) * x_k[n], 8), 10)      n in window m

The sum is exact (20 bits). ``y`` is 10 bits per component.

Estimator
---------

Window writer
  Sample ``n`` (the raw 64-bit input word, zero for an invalid cycle and in
  the bits of a removed aperture) is
  written at address ``j`` of ``xbank(m mod 2)``, and ``y[n]`` at address
  ``j`` of ``ybank(m mod 2)`` as ``{6'b0, y.i, 6'b0, y.q}``. A bank's
  written flag is cleared by reset and set when all 256 addresses of a window
  have been written since the reset. A bank's clean flag is set by a valid
  sample at address 0 and cleared by an invalid sample at any address, so at
  the end of a window it is set only if all 256 samples were valid.

Correlator
  During window ``m + 1`` the correlator reads the bank pair of window ``m``,
  one address per cycle in address order, and computes for each aperture::

      xr = sat(rnd(x_k[n], 2), 6)
      yr = sat(rnz(y[n], 4), 6)
      c_k(m) = sum over the window of xr * conj(yr)        (21 bits exact)

  The window's valid flag is the AND of the written and clean flags of the
  bank that was read, sampled when the correlator started the window. A window
  with an unwritten bank or an invalid sample therefore gives an invalid
  result. A valid result is loaded into the result registers within the first
  32 cycles of window ``m + 2``, and an invalid one leaves the old results in
  place. The valid flag of ``c(m)`` is loaded into the result valid flag at
  the boundary between windows ``m + 1`` and ``m + 2``, ahead of the result,
  so that no shadow weight of window ``m + 2`` is computed from an older
  result when ``c(m)`` is invalid. The correlator never reads the bank that
  the window writer is writing.

Normalization
  With the result registers, a common exponent is formed::

      v  = OR over k and components of (c < 0 ? ~c : c)     (20 bits)
      e  = bitlength(v) - 8
      t_k = sat(asr(conj(c_k), e), 10)        e >= 0
      t_k = sat(conj(c_k) * 2**(-e), 10)     e < 0

  so the largest component of ``t`` lies in ``[-256, 256]`` and its magnitude
  is at least 128, whatever the signal level. A result with ``v = 0`` (every
  correlation 0 or -1) gives no target and is treated as invalid from its
  load on.

Shared update
  A free-running 4-bit counter ``u`` counts every cycle from zero at reset.
  Its low two bits are the phase and its high two bits the aperture
  ``a = u[3:2]``. At phase 0 the operand register loads ``c_a``, ``e``, the
  valid flag (cleared when ``v = 0``) and the active weight ``w_a``. At phase 3, if the operand is
  valid and ``EST_EN`` is set, only shadow weight ``a`` loads::

      shadow_a = sat(w_a + asr(t_a - w_a, EST_MU), 10)

  The result does not depend on how often it repeats within a window, since
  ``t_a`` and ``w_a`` are constant between result loads and window
  boundaries. Shadows loaded before the result load of a window are loaded
  again after it. In a window whose result is invalid no shadow loads, and the
  shadows keep the active weights. A valid result with ``v = 0`` stops the
  shadow loads from its load on. The operands of apertures 1 and 2 load before
  that in its window, so ``w_1`` and ``w_2`` take once more the update of the
  result held before it, if that result's ``v`` is not 0, and ``w_0`` and
  ``w_3`` hold.

Window boundary
  At the boundary between windows ``m`` and ``m + 1`` every shadow weight is
  copied to its active weight, and sample ``256(m+1)`` is the first combined
  with the new weights. The result registers change only in the first 32
  cycles of a window, so the shadows copied at the end of window ``m`` are
  the update of ``c(m-2)`` (if valid) applied to ``w(m)``::

      w_k(m+1) = sat(w_k(m) + asr(t_k(m-2) - w_k(m), EST_MU), 10)   if c(m-2) is valid, v != 0
      w_k(m+1) = w_k(m)                                             otherwise

  The exception is a valid ``c(m-2)`` with ``v = 0``. There ``w_1(m+1)`` and
  ``w_2(m+1)`` take the update of the result held before ``c(m-2)`` once more
  if that result's ``v`` is not 0 (see Shared update).

  A window lost to an invalid sample thus skips exactly one update, and the
  windows around it are used as usual. With ``EST_EN`` clear the shadows keep
  their values and the active weights stay constant.

The operand register is the only source of the update path and loads only at
phase 0; the shadow weight of aperture ``a`` loads only at phase 3 of slot
``a``, three edges later. The path from the operand register to the shadow
registers is a multicycle path of setup 3 and hold 2 (see `Multicycle path`_).

Removed apertures
  Let the first zero sample of removed aperture ``k`` fall in window ``m0``.
  In every later window it gives ``xr = 0``, so its correlation ``c_k`` and
  its target ``t_k`` are exactly 0 whatever the exponent, while the other
  apertures keep the windows valid. Each such window then updates the weight
  by ``w_k(m+1) = w_k(m) + asr(-w_k(m), EST_MU)``. ``w_k(m0+1)`` and
  ``w_k(m0+2)`` are the ordinary updates from ``c(m0-2)`` and ``c(m0-1)``,
  ``w_k(m0+3)`` comes from the partial ``c(m0)``, and ``w_k(m0+3+i)`` has
  taken ``i`` updates towards 0. At the reset ``EST_MU`` of 1 the update is
  ``asr(w, 1)``, so after ``i`` updates each component is exactly
  ``asr(w, i)``. It falls to a sixteenth (a negative one to within one step of it)
  after four updates (7.7 us), and a positive component reaches 0 and a
  negative one -1 after at most nine. At a larger step a component shrinks by
  about the factor ``1 - 2**-EST_MU`` per update, about 10 updates to a
  sixteenth at ``EST_MU`` 2 and about 20 at 3, and a negative one settles
  between ``-(2**EST_MU - 1)`` and -1.

  When the aperture is restored in window ``m1``, ``y`` still carries the
  other apertures, and the restored aperture's correlation with it gives an
  ordinary target. ``w_k(m1+3)`` takes the partial window ``m1`` and from
  ``w_k(m1+4)`` on the weight moves by ``asr(t_k - w_k, EST_MU)`` per window
  like every other, so at ``EST_MU`` 1 the distance to its target halves every
  window. The remaining weight of 0 or -1 only adds a rounding term to ``y``.

  While all four apertures are removed every sample is invalid, so the windows
  from ``m0`` on give invalid results. The weights take the updates from
  ``c(m0-2)`` and ``c(m0-1)`` and then hold, ``y`` is 0 and the equalizer
  takes no update. After the restoration in window ``m1`` the first update is
  ``w(m1+4)``, from the held weights.

Signal level
  The weights never decay towards 0 because the signal is weak. A window in
  which every ``xr`` rounds to 0 (a fade below about 2 LSB) gives ``v = 0``,
  and the weights hold through it. Only in the first such window do ``w_1``
  and ``w_2`` take the update before it once more (see Shared update). ``yr`` is never 0 for a
  nonzero ``y``, so a combined signal of any size still correlates, and the
  scaling of ``t`` gives full-size targets from small correlations. Apertures
  whose signals cancel in ``y`` (for example four equal apertures in
  quadrature at the reset weights) therefore reach their combining weights
  within a few windows.

Equalizer
---------

The equalizer is a complex T/2-spaced feed-forward filter of ``EQ_TAPS``
taps (``T``, which must be 2), adapted by the constant-modulus algorithm. Each tap ``i`` keeps
a 16-bit accumulator ``acc_i`` per component; the filter uses
``c_i = asr(acc_i, 6)`` (10 bits, ``256`` for 1.0). At reset the centre tap
``i = T/2`` (rounded down) is ``(16384, 0)`` and the others are zero.

For output sample ``n``::

    z[n]   = sat(rnd(sum_i c_i[n] * y[n-i], 8), 10)
    mod[n] = z.i**2 + z.q**2                                 (20 bits, unsigned)
    err[n] = sat(rnd(EQ_RADIUS - mod[n], 6), 12)             (real)
    g[n]   = sat(rnz(z[n] * err[n], 12), 10)    if err[n] >= EQ_RADIUS[15:8]
    g[n]   = sat(rnd(z[n] * err[n], 12), 10)    otherwise    (complex times real)
    yr     = sat(rnd(y[n-i], 4), 6)
    l_i[n] = rnd(acc_i[n+6], 11)            for a side tap (i != T/2), 0 for the centre tap
    v_i[n] = g[n] * conj(yr) - l_i[n]
    u_i[n] = rnz(v_i[n], EQ_MU)              if |err[n]| >= EQ_RADIUS[15:8]
    u_i[n] = rnd(v_i[n], EQ_MU)              otherwise       (if enabled, else 0)

The update of sample ``n`` is enabled when all of the following hold:

* ``EQ_EN`` is set.
* ``n mod 2 = p``, with ``p`` the detector's symbol phase in force for the
  window of ``z[n]``. This is the sample from which the detector takes the
  soft value of the slot (see `Detector`_).
* Samples ``y[n-EQ_TAPS+1]`` to ``y[n]`` all come from valid cycles, since
  ``z[n]`` and every ``yr`` of the update depend on them.

Only the symbol centres of a DPSK signal have a constant modulus. At the
sample between the two symbols of a phase reversal the centre tap sees nearly
zero, the modulus error is close to its maximum, and the update drives a side
tap further from zero. In the reference model, on a clean channel with three
reversals in four symbols and ``EQ_MU`` of 2, a side tap that starts at
``(0, 32)`` grows to ``(-105, 234)`` when both samples of a slot adapt, and
the noise gain of the filter (the sum of ``|c_i|**2``) rises to 2.01, a loss
of 3.0 dB. With the rule above the side tap ends at ``(-2, 34)`` and the noise
gain at 1.02.

The update is rounded, not truncated, because a truncated update is on
average half a step low in every term and pulls every tap towards negative
values. Near the radius the products are mostly noise, and ``rnd`` lets the
small ones round to 0, so they leave the taps where they are. Far from it,
with the modulus off the radius by a quarter of ``EQ_RADIUS`` or more, the
step keeps the sign of a nonzero product, and so does the gradient while the
modulus lies below the radius by that much. After a surge has driven the gain
down, ``|z|`` is small at a weak signal. With the reset radius ``err`` is then
at most 256, so a gradient rounded half up is 0 for every ``z`` component
below 8, and without the rule the taps could not rise again. A gradient that
keeps its sign above the radius as well is not needed, because a large
``|z|`` gives a large gradient.

Rounding alone does not hold the side tap on a clean channel. In the
reference model without ``l_i``, on the channels of cases clean_a and clean_b
run for 1,300 frames with other noise, the side tap reaches 7,800 to 13,800.
Codewords carry bit errors from frame 832 on with the gradient's sign rule
(clean_b, seed 7), and from frames 370 and 667 on with ``g`` rounded half up
throughout (clean_a, seeds 7 and 2). The same receiver without rounding keeps
the side tap below 1,800 and makes no error. The leak ``l_i`` pulls a side
tap towards zero by about ``2**-(11 + EQ_MU)`` of itself per update, a time
constant of 16,384 updates (eight frames) at the reset step. It holds the
side tap of those channels below 3,300 over 1,300 to 3,000 frames without a
bit error, and the weak link keeps its climb after a clipped surge. Its cost
and gain on noisy channels are given in the fixed-point study. The centre tap
carries the gain and does not leak. ``l_i`` reads ``acc_i`` four cycles
before ``u_i[n]`` is added (see the accumulate below). It is registered from
the accumulator and added to the update products that the step subtracts, so
the step's path keeps its depth.

Only the chosen sample of each slot adapts, so each tap is corrected through
half of the samples it sees. With three or more taps the first and last taps
can drift in opposite directions in quadrature, and on some clean channels
they walk until the codewords carry bit errors. The RTL therefore refuses
``EQ_TAPS`` other than 2 at elaboration.

The accumulators take one update per cycle, in sample order, saturating in
one cycle::

    acc_i[t] = sat(acc_i[t-1] + u_i[t-10], 16)

so ``c_i[n]`` contains every update from samples up to ``n - 10``. The
pipeline, counted in ``clk_dsp`` edges after the sample enters the
equalizer's input register at edge 1:

===== ===========================================================
edge  registered at that edge
===== ===========================================================
1     input register and delay line (one copy per tap)
2     product stage 1, which reads the tap registers
3     product stage 2
4     tap sum, rounding: ``z[n]``
5     squares of ``z``
6     ``err[n]``
7     ``z[n] * err[n]``, and whether ``|err[n]|`` reaches ``EQ_RADIUS[15:8]``
8     ``g[n]``
9     update product stage 1 with the side tap's leak, update enable from the detector's choice and the valid flags
10    update product stage 2 with the step shift: ``u_i[n]``
11    saturating accumulate into ``acc_i``
12    product stage 1 of sample ``n + 10`` reads the new tap
===== ===========================================================

The loop from the equalizer's input register to the tap register in use is
therefore 12 cycles, the limit. The RTL assertions ``lms_loop_i`` and
``lms_loop_q`` check every tap update against these formulas and delays in
every bench run.

The detector's choice for ``z[n]`` is known after edge 7, when ``d[n]``
reaches its symbol choice, and the valid flags travel with the samples. Both are
registered into the update enable at edge 9, which gates the step register at
edge 10, so the enable adds no logic to the update products.

Detector
--------

::

    zr[n] = sat(rnd(z[n], 4), 6)
    d[n]  = zr.i[n] * zr.i[n-2] + zr.q[n] * zr.q[n-2]        (13 bits)
    soft  = sat(asr(d[n], 4), 4)

A negative soft value means a phase change of half a turn (bit 1). The
soft value truncates, so its sign is exactly the sign of ``d`` and the hard
decision has no offset. The
detector chooses one sample of each symbol slot by the symbol phase ``p``.
For each window ``m`` (by ``z`` index) it sums ``|d[n]|`` over even ``n``
(``S0``) and odd ``n`` (``S1``); at the end of the window ``p`` becomes 1 if
``S1 > S0``, 0 if ``S1 < S0``, and is unchanged if they are equal. The phase
chosen from window ``m`` applies to the symbol slots of window ``m + 1``, and
``p`` is 0 after reset. Symbol slot ``s`` gives one soft value,
``soft(d[2s + p])``, with ``p`` the phase in force for window
``floor(2s / 256)``. Exactly 128 soft values leave the detector per window,
one every second cycle, so a frame of 2,080 symbols spans exactly 4,160
cycles whatever the phase does. The equalizer adapts on the same samples
(``n mod 2 = p``).

Invalid samples pass through the detector as zero samples. The phase sums,
the symbol count and the soft value strobe go on unchanged, so a lost cycle
can cost soft values but never moves the symbol stream.

Framer
------

The hard decision of a soft value is 1 when it is negative. The sync marker
is ``0x1ACFFC1D``, sent most significant bit first. At each symbol the last
32 hard decisions (the oldest against bit 31) are compared with the marker,
and the marker matches when at most ``SYNC_THR`` bits differ. The framer
decides on symbol slot ``s`` 13 ``clk_dsp`` cycles after sample ``2s + 1`` is
presented. A frame is the marker and a codeword of 2,048 symbols, 2,080
symbols in all.

========= ======================================================================
state     behaviour
========= ======================================================================
SEARCH    A match at symbol ``s`` moves to VERIFY, expecting the next marker to end at ``s + 2080``. No codeword is delivered.
VERIFY    Only the expected symbol is checked. A match there moves to LOCK; a miss returns to SEARCH, which resumes at the next symbol.
LOCK      The 2,048 symbols after each expected marker end are a codeword and are delivered. At each expected end a match clears the miss count; a miss increments it, and when it reaches or passes ``SYNC_LOSS`` the framer returns to SEARCH without delivering that codeword and the sync-loss counter increments.
========= ======================================================================

``SYNC_LOSS`` of 0 acts as 1. The framer's outputs are the soft value, a
codeword-symbol strobe and a first-symbol flag.

Deinterleaver and buffer queue
------------------------------

Codeword symbol ``q`` (0 to 2,047) is written to word ``q mod 256``, nibble
``floor(q / 256)`` (bits ``[4p+3:4p]``) of the frame buffer at the queue's
write pointer, through port A with a nibble mask. Reading words 0 to 255 in
address order gives the deinterleaved codeword: word ``a`` holds symbols
``a + 256p`` in nibble ``p``.

The four frame buffers form a queue with 3-bit pointers (``wr`` in the dsp
domain, ``rd`` in the fec domain), passed across in Gray code. Buffer
``wr[1:0]`` is written; the pointer advances after the codeword's last
symbol. The queue is full when ``wr - rd = 4``. A codeword that starts while
the queue is full is dropped whole, and the drop counter increments.

Port A of each frame buffer is clocked by ``clk_dsp`` and port B by
``clk_fec``, and both ports act on the rising edge of their clock.
``fec_reader`` reads buffer ``rd[1:0]`` on port B once ``rd`` differs from
the synchronized ``wr``, and presents words 0 to 255 on ``dec_data`` with
``dec_sop`` on word 0. ``rd`` advances after word 255 is accepted. The
decoder handshake is given in ``interface.rst``.

Clock controllers and test modes
--------------------------------

================= ============= =========== ======================================================
mode              ``test_mode`` ``scan_en`` registers of each domain are clocked by
================= ============= =========== ======================================================
``func``          0             0           ``clk_dsp``, ``clk_fec``, ``clk_ring``
``shift``         1             1           ``scan_clk``
``capture``       1             0           two pulses of the domain's own clock, in the domain that ``test_occ_sel`` selects
================= ============= =========== ======================================================

Each domain's tree starts at its clock controller (``occ_dsp``, ``occ_fec``,
``occ_ring``). A controller holds a clock gate (``sg13g2_slgcp_1``) on the
functional clock, a clock mux whose select is ``test_mode & scan_en`` taken
from the ports, and a pulse generator clocked by the raw functional clock.
``test_mode``, ``scan_en`` and ``test_occ_sel`` pass two-flop synchronizers
in the controller. With ``test_mode`` low the gate is open. With
``test_mode`` high the gate is closed except for exactly two cycles after a
synchronized fall of ``scan_en``, and only in the controller that
``test_occ_sel`` selects (01 dsp, 10 fec, 11 ring, 00 none). Controller flops
are not on scan chains.

The switches are glitch-free under this tester protocol:

* ``test_mode`` changes only while ``scan_en`` is low.
* ``scan_en`` changes only while ``scan_clk`` is low, at least 320 ns after
  ``test_mode`` rose.
* ``scan_en`` stays low for at least 320 ns in capture, which covers the
  synchronizers, arming and both pulses at ``clk_ring``.
* ``test_occ_sel`` changes only while ``scan_en`` is high, at least 320 ns
  before ``scan_en`` falls, and then holds until ``scan_en`` rises again.

Each controller synchronizes ``scan_en`` and the select bits separately. A
select that changed close to the fall of ``scan_en`` could be seen with its
old value in one controller and its new value in another, and two domains
would then capture.

In ``shift`` and ``capture`` the reset synchronizers are bypassed, so each
reset is taken from its pin.

Resets
------

Each reset is active low, asserted asynchronously in its own domain and
released through a two-flop synchronizer there. Every other domain receives
it as a partner reset, through an asynchronous-assert synchronizer followed
by one register of the receiving clock, so that it asserts and releases on
that clock's edges and a short pulse is not lost. Each reset must be held low
for at least 120 ns (three ``clk_ring`` periods).

=============== ================================================================================ =============================================================
reset           own domain                                                                       as a partner reset
=============== ================================================================================ =============================================================
``rst_dsp_n``   weights, taps, windows and flags, detector phase, framer to SEARCH,              fec: ``rd`` to 0, the codeword being read is dropped and ``dec_valid`` falls.
                deinterleaver idle, ``wr`` to 0, drop and sync-loss counters, dsp copy of         ring: status handshake cleared, configuration sent again when it ends.
                the configuration to defaults
``rst_fec_n``   reader, ``rd`` to 0, ``dec_`` outputs low, codeword counter, fec copy of the      dsp: ``wr`` to 0, the deinterleaver drops its codeword and waits for the next
                configuration to defaults                                                          marker (the framer keeps its state). ring: as above.
``rst_ring_n``  ring registers to defaults, ring node idle, ``ring_out_valid`` low                dsp and fec: configuration copies to defaults, handshakes cleared.
=============== ================================================================================ =============================================================

The receiving side registers its pointer comparison once more, so a partner
reset always arrives before a cleared pointer takes effect.

The held configuration buses and status snapshots have no reset and keep
their values through every reset (see `Crossings`_). The copies named in the
table take their defaults from their own reset at once, and from a partner
reset one receiving-clock edge after it arrives. The configuration copies
default to the reset values of the ring registers, the status copies to 0.
With ``DEC_HOLD`` set and a codeword waiting in the queue, ``dec_valid`` rises
on the eighth ``clk_fec`` rising edge after ``rst_ring_n`` falls, the first
edge after the fall counted as the first, unless the fall lies within the
setup or hold window of that edge. The partner reset asserts on the
first edge, the fec copy clears ``DEC_HOLD`` on the second, and the reader
offers word 0 six edges later.

Crossings
---------

Configuration and status cross the domains as held buses with a toggle
handshake. The frame buffer pointers cross in Gray code (see `Deinterleaver
and buffer queue`_).

================== ============================= ============ ============ =========================================
crossing           held register                 source       receiver     sent
================== ============================= ============ ============ =========================================
dsp configuration  ``u_cfg_dsp.bus``             ``clk_ring`` ``clk_dsp``  on a change, and in whole after a reset
fec configuration  ``u_cfg_fec.bus``             ``clk_ring`` ``clk_fec``  on a change, and in whole after a reset
dsp status         ``u_status_dsp.snapshot``     ``clk_dsp``  ``clk_ring`` as soon as the last one is acknowledged
fec status         ``u_status_fec.snapshot``     ``clk_fec``  ``clk_ring`` as soon as the last one is acknowledged
================== ============================= ============ ============ =========================================

The source loads the held register and toggles ``req`` on the same edge, and
only once the previous toggle has come back as ``ack``. The receiver passes
``req`` through a two-flop synchronizer (``req_sync``). When ``req_sync``
differs from ``ack``, the receiver loads its copy from the held register and
sets ``ack`` to ``req_sync`` on the same edge. The held register is
therefore stable for at least two receiver edges before it is taken, and
until the acknowledgement is back at the source. Status events that arrive
between snapshots are collected and ride in the next snapshot.

The held registers have no reset, while the toggles, the synchronizers, the
pending flags and the copies keep theirs. A source reset can fall just before
the receiver edge that takes the bus, and the partner reset reaches the
receiver only on that edge or later. A bus that went to its defaults
asynchronously at that moment would be taken as a mix of old and default
bits, or metastable. With no reset the receiver takes a whole earlier value,
and the partner reset sets the copy to its default one edge later. The source cannot load the held
register during its own reset, because its load enable includes the partner
reset, which the source's own reset holds asserted.

After power-up the held registers are unknown until their first load, and
they can never be taken before it. The receiver loads its copy only when
``req_sync`` differs from ``ack``. Every reset sets ``req``, ``req_sync`` and
``ack`` to 0 and never to 1, and ``req`` leaves 0 only on the edge that loads
the held register. As long as nothing has been loaded since the power-up
resets, both sides therefore hold 0 and no transfer can start. After its first
load a held register is never unknown again. A load cut short by a reset that
asserts at the source's clock edge is not taken either, because the same
reset clears ``req``, and the next toggle comes with a new load.

Multicycle path
---------------

The update path runs from the estimator's operand register to the four shadow
weight registers. Its proof follows "High-Level Synthesis with Behavioral
Level Multi-Cycle Path Analysis" (Section 3.2, Theorem 2): a path from a
source register to a sink register is a multicycle path of ``N`` cycles when
every pair of a source load and the next sink load that can observe it are
``N`` or more cycles apart under the enable schedule. Here the only state
that drives either enable is the 4-bit counter ``u``, which advances by one
every cycle, and the proof covers all 16 start values, since in ``capture``
the counter starts from a scan-loaded value.

========= ================== ================================ ===================
``u``     operand loads      shadow that loads                cycles since the operand load
========= ================== ================================ ===================
0, 4, 8,  yes (aperture u/4) none                             0
12
1, 5, 9,  no                 none                             1
13
2, 6, 10, no                 none                             2
14
3, 7, 11, no                 shadow ``u[3:2]``                3
15
========= ================== ================================ ===================

From any start value the counter reaches a shadow load (``u[1:0] = 3``) at
least three edges after the last operand load (``u[1:0] = 0``) and before
the next one, and the aperture bits change only on the edge that ends phase
3. A launch from the operand register is therefore captured three edges
later (setup 3), and the value at the shadow input may change from one edge
after the launch (hold 2). Only the first shadow load after reset or after a
scan load can see an operand that was not loaded by the schedule; it then
holds a value that is rewritten one slot later, before the next window
boundary copies it. In ``capture`` only two pulses run, so no shadow load
follows an operand load within a pattern, and the exception holds there too.

Timing exceptions
-----------------

The constraints are written once (``flow/constraints/demod.sdc``) and read in
three modes, ``func``, ``shift`` and ``capture``, each by its own file. The
table lists every exception of those modes and the timing endpoints that it
covers on the final layout (``eco/6_final.odb`` of run ``full-4``) with the
sign-off parasitics at the slow corner, as reported by
``scripts/report_exceptions.tcl``. A path exception covers the endpoints that
a path matching its ``-from`` and ``-to`` reaches. A case analysis or a
disabled arc covers the endpoints whose worst setup or hold slack changes
when it alone is undone, together with the endpoints reached from the pin it
holds. An endpoint is a pin with a check, so a scan flop counts up to four
times (``D``, ``SCD``, ``SCE`` and ``RESET_B``). Every bound and false path
pairs a ``set_max_delay`` with a ``set_false_path -hold`` on the same paths,
and the two cover the same endpoints.

================================= ========= ========= ========= ====================================================================
exception                         func      shift     capture   reason
================================= ========= ========= ========= ====================================================================
case ``test_mode``                3,316     6,960     3,316     Sets the mode (see `Clock controllers and test modes`_). It
                                                                reaches every reset pin through the reset bypass, and each
                                                                controller.
case ``scan_en``                  3,402     7,582     7,038     Sets the mode together with ``test_mode``. It reaches the scan
                                                                enable of every scan flop, and each controller.
disabled arc ``A0`` to ``X`` of   n/a       0         n/a       The functional clocks must not reach the trees in ``shift``. The
each controller's clock mux                                     timer already cuts the arc from the constant select, so it covers
                                                                no endpoint beyond the case analysis.
bound 40 ns from the data inputs  n/a       224       n/a       The tester holds the data pins while it shifts. 223 scan flop
                                                                inputs, and an antenna diode on a port net.
bound 40 ns to the data outputs   n/a       43        n/a       As above, for the 43 output ports.
bound on each crossing, the       112       0         100       Every endpoint is a synchronizer, a held-bus copy or a partner
faster clock's period (six pairs)                               reset synchronizer (see `Crossings`_ and `Resets`_). In ``shift``
                                                                the functional clocks reach only the controllers.
bound from ``rst_dsp_n``,         14, 14,   2,739,    2,739,    In ``func`` the pins reach their reset synchronizer and their
``rst_fec_n``, ``rst_ring_n``     14        382, 161  382, 161  controller. The test modes bypass the synchronizers, so each pin
(7.518, 10 and 40 ns)                                           reaches every ``RESET_B`` of its domain and the partner
                                                                synchronizers of the other domains.
bound 7.518 ns from               11        11        11        Six first synchronizer flops, two in each controller, and 5
``test_occ_sel``                                                antenna diodes on the port nets.
multicycle setup 3, hold 2 from   80        n/a       80        The update schedule (see `Multicycle path`_). It ends at the data
the operand register to the                                     pins of the 80 shadow weight flops.
shadow weights
================================= ========= ========= ========= ====================================================================

The multicycle path first named the shadow weight flops as cells, which also
took in the two scan inputs that a chain feeds from an operand register, 82
endpoints in ``func`` and in ``capture``. The scan hop is not part of the
update path, so the exception names the data pins and covers 80. With it the
final layout still meets timing in every mode (own OpenSTA run with the
sign-off parasitics, not the sign-off itself):

======= ============ ============ ============ ============
mode    setup slow   hold slow    setup fast   hold fast
======= ============ ============ ============ ============
func    +0.319       +0.231       +3.030       +0.064
shift   +2.448       +0.231       +5.691       +0.066
capture +0.319       +0.231       +3.030       +0.064
======= ============ ============ ============ ============

The proof of the multicycle path is given above. ``weight_update`` carries
the assertions ``operand_loads_at_phase_0``, ``operand_holds_before_shadow``
and ``shadow_loads_in_own_slot``, which check the schedule in simulation
while ``test_mode`` is low.

Known hazard of the symbol phase
--------------------------------

When the symbol timing of the received signal sits near the middle between
the two samples of a slot, the phase choice can change between windows and
the chosen sample can then belong to the neighbouring symbol. The symbol
stream slips by one symbol, the next expected marker is missed, and the
framer loses and regains sync after ``SYNC_LOSS`` frames. The reference
model shows this on a channel with a timing offset of half a sample. The
block does not correct the slip.

Size
----

``EQ_TAPS`` is set from the first synthesis. The cell counts per unit come
from the hierarchical synthesis of the flow (``ABC_AREA``, slow corner
library, synthesis buffers removed) before the correlator got its product
stage, in the placement run ``place-1`` of ``runs/``.

=============================================================== ========== ==========
unit                                                            cells      plan
=============================================================== ========== ==========
``equalizer`` (2 taps)                                          14,501     10,000 (3 taps)
``smp_in`` and ``combiner``                                     9,949      4,500
estimator (correlator 8,472, update 1,493, window writer 310)   10,275     6,000
``detector``                                                    1,221      1,000
``framer``                                                      573        1,500
``deinterleaver``, ``fec_reader``, ``buf_sync``                 1,527      1,500
``ring_node``, ``cfg_sync``, ``status_sync`` 1,075              2,500
clock controllers and reset synchronizers                       about 110  300
whole block, synthesized                                        37,273
whole block, placed (scan, repair)                              42,974     32,000
=============================================================== ========== ==========

With three taps the equalizer was 19,881 cells and the block 44,627 cells
synthesized. Two taps is the setting nearest the 32,000 placed cells that
the requirement asks for, and even that misses it. Two taps is also the only
length that adapts stably (see `Equalizer`_). The first placement (``place-1``) held
42,974 cells; with the correlator's product stage and the synthesis buffers
removed before sizing, the placement with ten scan chains (``place-6``) holds
39,635. The project's cell plan is therefore about 40,000 placed cells,
which ``scripts/check_floorplan.tcl`` holds placement to. The formats were not narrowed below those that the fixed-point study
justifies (``fixed_point.rst``), and no function was cut. The larger units
are the complex products: the combiner's four weight products, the
equalizer's filter and update products and the correlator's four
multiply-accumulates each come to about twice the plan's estimate of their
cells. The final layouts of run ``full-16b`` hold 45,707 cells at level ``demod`` and
46,668 at level ``demod_150``, with ``AP_OFF``, the
pipeline registers of the correlator and the equalizer's update, and the
hold buffers of the routed layouts.

Budgets
-------

All figures are at the slow corner with 5% on-chip variation, unless marked.

============================ ============================================================
item                         budget
============================ ============================================================
insertion delay              at most 3.5 ns from clock pin to flop or SRAM clock pin: pin buffer 0.13, trunk up to 1.0, controller 0.6, tree 1.2
skew                         at most 0.6 ns per domain tree in every mode, gated registers and SRAM clock pins included
SRAM read at 7.518 ns        5.67 clock to ``DOUT`` with variation, 0.38 scan-flop setup, 0.23 uncertainty, 0.12 clock variation, leaving 1.1 ns for skew and wire
SRAM input hold              up to 1.0 ns at the slow corner, met with delay cells at the registers in the channel
sample input                 3.0 ns outside, 4.3 ns to the ``smp_in`` registers at the pins
decoder port                 4.5 ns outside on outputs and ``dec_ready``
ring and scan ports          20 ns and 22 ns outside
static IR drop               3% of the supply per rail, all of it at this level
setup uncertainty            3% of each period; hold uncertainty 50 ps
============================ ============================================================

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west, at 52% starting
utilization. SRAMs form facing pairs along the north and south edges, with a
band across the die between them in data-flow order. The region table,
derivation, pin sides and power grid are given in ``floorplan.rst``.

Speed grade 150
---------------

Level ``demod_150`` runs this function with ``clk_dsp`` at 6.667 ns
(150 MHz), setup uncertainty 0.200 ns (3%) and hold uncertainty 0.050 ns.
It is built from the same RTL (``rtl/``) as level ``demod``, so every edge
count in one clock, the pipeline table of `Equalizer`_ and the LMS loop of 12
cycles hold as given. The
outline, pins, SRAM places, power grid, clock structure, scan chains and
modes are those of level ``demod``. Figures that count one clock against
another move with the period: the first zero sample after ``rst_dsp_n`` for a
removed aperture is sample 20 to 26 (18 to 24 at 7.518 ns), the first
changed sample after an ``AP_OFF`` write comes 60.0 to 66.7 ns after
``R0`` (62.6 to 70.1 ns), up to 73.3 ns with a late synchronizer, and a
frame of 4,160 samples lasts 2,773 ``clk_fec`` cycles (3,127). The
interface document gives their derivation (section Speed grade 150).

Budgets at 6.667 ns
~~~~~~~~~~~~~~~~~~~

A register-to-register path has 6.667 - 0.200 = 6.467 ns, less the
variation of the clock paths' divergent part. Release 1.x's worst ``func``
path had +0.351 ns at 7.518 ns, so every path with less than (7.518 - 0.226)
- (6.667 - 0.200) = 0.825 ns of slack there fails at 6.667 ns before repair.

============================ ============================================================
item                         budget
============================ ============================================================
register to register         6.467 ns less clock variation
sample input                 3.0 ns outside, 3.467 ns to the ``smp_in`` registers, which stay at the pins
SRAM read                    5.67 clock to ``DOUT`` with variation, 0.38 scan-flop setup, 0.20 uncertainty, 0.12 clock variation, leaving 0.30 ns for skew and wire, so the read registers sit at the SRAM pins
crossing bounds              6.667 ns for each pair with ``clk_dsp``, 10 ns between ``clk_fec`` and ``clk_ring``
reset and test pin bounds    ``rst_dsp_n`` and ``test_occ_sel`` 6.667 ns, ``rst_fec_n`` 10 ns, ``rst_ring_n`` 40 ns
decoder, ring and scan ports 4.5, 20 and 22 ns outside, as at level ``demod``
insertion delay and skew     at most 3.5 ns and 0.6 ns per domain, as at level ``demod``
============================ ============================================================

The estimator's multicycle path (`Multicycle path`_) is counted in
``clk_dsp`` cycles of the update counter, so its proof holds at any period,
and in ``capture`` as well.

Settings that differ from level ``demod``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's settings are ``grade_150/config.mk``, which includes
``flow/config.mk``, and ``grade_150/constraints``, whose ``dsp_period`` line
is the one period value: the constraints derive the clock, its uncertainty,
the crossing, reset and test pin bounds from it, the settings file the
synthesis clock, and the Makefile the period of the own simulations. The
design file ``grade_150/design.json`` is written from ``design.json`` by
``grade_150/write_design.py``, with that period for ``clk_dsp`` and for every
bench run and the bench built at 100 fs.
Level ``demod``'s hook scripts are used unchanged. The report lines are
from the runs in ``runs/grade_150.rst``.

================== ========================================================= =============================================================================================================================================================================
setting            grade 150                                                 report line that calls for it
================== ========================================================= =============================================================================================================================================================================
``clk_dsp`` period 6.667 ns, 0.200 ns setup uncertainty, synthesis at 6667   the specification's limits of level ``demod_150``
outline            level ``demod``'s die and core, fixed                     ``core sizing: cells 481491 um2, SRAMs 670405 um2, core 1882.56 x 1175.58 um`` (``full-8``); sizing again from the grade's netlist could move the core by a row and every pin
pins               level ``demod``'s places (``grade_150/pin_places.tcl``)   as above
input registers    held beside the sample pins through global placement    ` `0.883 4.735 ^ u_dsp/u_smp_in/_138_/Y (sg13g2_nor2b_1)`` into 82 fF, to ``x[51]`` 600 um away (g150-p1)
hold delay cells   ``dlygate4sd2_1`` and ``dlygate4sd3_1`` not used          ``0.925 7.193 ^ hold10954/X (sg13g2_dlygate4sd3_1)`` on ``smp_valid``, with +0.237 ns of hold at the fast corner (release 1.1's layout)
thread count       8, pinned                                                 g150-2 at 7 threads gave another layout; g150-3 repeats g150-1 at 8
cell plan          44,000 placed cells                                       41,437 placed and 45,906 final cells (g150-3)
================== ========================================================= =============================================================================================================================================================================

Synthesis keeps level ``demod``'s area settings (``ABC_AREA``). On release
1.1's RTL the grade's netlist equalled that release's but for two delay cells
that ABC took as buffers, ``dlygate4sd1_1`` at the grade
(``runs/grade_150.rst``). The outline goal, ``die_area_um2`` at most
2,285,000 um2, is met by level ``demod``'s die of 2,279,953 um2, on which
that netlist started at 52.1% utilization.

The cell plan follows from the 37,901 cells that synthesis gave there:
without the synthesis buffers, with scan flops, tie cells and placement
repair, the placed database holds about 41,000, and the tree with its balance buffers
and the hold repair with ``dlygate4sd1_1`` add about 4,500 more. 44,000 lies
within 10% of both, and ``scripts/check_floorplan.tcl`` holds the grade to
it. The limit of 92,000 cells is twice the first estimate of 46,000.
