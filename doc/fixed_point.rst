Fixed-point formats
===================

The datapath formats of the specification were checked on the reference
model (``model/demod_model.py``) against a floating-point version of the same
receiver. The floating-point receiver keeps every stage, delay and decision
rule of the fixed-point one, in the same units, and drops only the rounding
and saturation. Both run the register reset values.

Formats
-------

============================ ============================================================= ==========================
quantity                     format                                                        scale
============================ ============================================================= ==========================
input sample ``x``           8 bits per component                                          ADC units
weight ``w``                 10 bits per component                                         256 is 1.0
combiner output ``y``        ``sat(rnd(sum, 8), 10)``                                      ADC units
correlator operands          ``x`` to 6 bits (``rnd 2``), ``y`` to 6 bits (``rnd 4``)
correlator result ``c``      21 bits, exact over 256 samples
target ``t``                 10 bits, common exponent from 8 significant bits
tap accumulator ``acc``      16 bits per component                                         16384 is 1.0
tap ``c_i``                  ``asr(acc, 6)``, 10 bits                                      256 is 1.0
equalizer output ``z``       10 bits per component
error ``err``                ``sat(rnd(EQ_RADIUS - |z|^2, 6), 12)``
``g``                        ``sat(rnd(z * err, 12), 10)``
update operand ``yr``        ``y`` to 6 bits (``rnd 4``)
update ``u``                 ``rnd(g * conj(yr), EQ_MU)``, on the detector's sample only   accumulator units
detector operand ``zr``      ``z`` to 6 bits (``rnd 4``)
soft value                   ``sat(asr(d, 4), 4)``
============================ ============================================================= ==========================

Study
-----

The channel is the workload channel (four apertures, scintillation, one echo,
timing offset 0.3 sample) with another seed and 12 frames. The noise level is
the signal-to-noise ratio of one aperture at its nominal gain, once at the
workload level (13 dB) and once well below it (7 dB). Each variant changes
one format of the specification and keeps the rest. Where a variant moves a
scale, the following shift is changed with it so that the signal level at
the next stage stays the same (for the tap accumulator, the update shift
moves with the fraction bits). Each cell gives the codewords that the framer
delivered and the hard-decision bit error rate over them.

The table was made with::

    python3 model/format_study.py

========================================== ================== ==================
format                                     13 dB              7 dB
========================================== ================== ==================
floating point                             11 / 0             10 / 0
specification                              10 / 0             10 / 4.88e-05
tap accumulator 14 bits (``c = acc >> 4``) 10 / 0             10 / 9.77e-05
tap accumulator 18 bits (``c = acc >> 8``) 10 / 0             10 / 9.77e-05
correlator operands 5 bits                 10 / 0             10 / 0
correlator operands 7 bits                 10 / 0             10 / 4.88e-05
detector ``zr`` 5 bits (soft shift 1)      10 / 0             10 / 1.95e-04
detector ``zr`` 7 bits (soft shift 5)      10 / 0             10 / 0
soft shift 3                               10 / 0             10 / 4.88e-05
soft shift 5                               10 / 0             10 / 4.88e-05
========================================== ================== ==================

At the workload level the formats of the specification deliver every
codeword after lock without a bit error. The floating-point receiver locks
one frame earlier, with or without the equalizer. At 7 dB the specification
makes one bit error in ten codewords where floating point makes none; one
error is 4.9e-05 here, so the formats cannot be told apart at this length.

The equalizer update is rounded. An earlier form that truncated it
(``asr`` in place of ``rnd``) pulled every tap toward negative values: on
the workload case 59% of the update terms were 0 and 34% were -1, and over
12 frames the taps moved from ``(0, 0), (256, 0), (0, 0)`` to
``(-276, -186), (166, -215), (-176, -68)`` without settling. That was
measured with three taps and with every sample adapting.

Step size
~~~~~~~~~

The equalizer's step ``EQ_MU`` resets to 3. The step study runs the
fixed-point receiver, the floating-point receiver at the same step and the
receiver with the equalizer off, on the workload channel with seeds 101 to
104 and 30 frames each::

    python3 model/format_study.py --eq-mu 2 3 4 5 6 --snr 13 10 7 --seeds 101 102 103 104 --frames 30
    python3 model/format_study.py --eq-mu 2 3 4 5 6 --snr 5 --seeds 101 102 103 104 --frames 30
    python3 model/format_study.py --eq-mu 2 3 4 5 6 --snr 10 --seeds 101 --frames 120

Each cell gives the codewords delivered and the bit error rate over all
four seeds (one error is 4.4e-06).

============= ======= ============= ============= ============= =================
receiver      13 dB   10 dB         7 dB          5 dB          zero terms, 10 dB
============= ======= ============= ============= ============= =================
step 2        112 / 0 112 / 0       112 / 8.7e-06 112 / 7.0e-05 35%
step 3        112 / 0 112 / 0       112 / 4.4e-06 112 / 1.3e-04 53%
step 4        112 / 0 112 / 0       112 / 4.4e-06 112 / 3.1e-04 68%
step 5        112 / 0 112 / 0       112 / 3.5e-05 112 / 8.0e-04 91%
step 6        112 / 0 112 / 1.4e-04 112 / 9.2e-03 112 / 2.7e-02 99.6%
floating, 3   115 / 0 113 / 0       113 / 4.3e-06 113 / 9.1e-05
equalizer off 112 / 0 112 / 1.4e-04 112 / 6.7e-03 112 / 2.2e-02
============= ======= ============= ============= ============= =================

At step 6 nearly every update term rounds to zero, and the few that do not
are mostly -1 on the centre tap's real part, so the centre tap shrinks (256
to 218 over 120 frames at 10 dB) and the receiver does worse than with the
equalizer off. Steps 2 to 5 track the channel: over 120 frames at 10 dB the
taps neither diverge nor saturate (largest component 405 at step 2, 391 at
step 3, 353 at step 4, against the limit of 511), and keep following the
scintillation as the floating-point taps do. Step 3 matches floating point
from 7 to 13 dB and stays within a factor of 1.8 of step 2 at 5 dB. An
earlier run with every sample adapting diverged at steps 3 and 4; taking
only the detector's sample is what makes the smaller steps stable.

The accumulator variants keep the step: their update shift moves against
the fraction bits (``EQ_MU + 6 - f`` for ``c = acc >> f``). An earlier
version of the study moved it the wrong way, so its 14-bit variant ran at a
step 16 times larger; the table above is from the corrected script. Neither
a 14-bit nor an 18-bit accumulator gains over 16 bits.

The correlator operands are not critical: 5 and 7 bits give the same error
rates as 6 bits within the statistics of one run. A narrower ``zr`` costs a
factor of about 7 at 7 dB, and a wider one gains little. The soft value
truncates, so its sign is the sign of ``d`` and the hard decision has no
offset for any shift. The shift of 4 places the wanted ``|d|`` of about 64
(at the default radius) near the middle of the soft range, which leaves the
decoder graded values, and the hard-decision error rate does not depend on
it.
