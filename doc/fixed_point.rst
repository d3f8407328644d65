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
floating point                             11 / 0             10 / 2.44e-04
specification                              10 / 0             10 / 5.22e-03
tap accumulator 14 bits (``c = acc >> 4``) 10 / 0             10 / 0
tap accumulator 18 bits (``c = acc >> 8``) 10 / 0             10 / 1.95e-03
correlator operands 5 bits                 10 / 0             10 / 5.13e-03
correlator operands 7 bits                 10 / 0             10 / 5.18e-03
detector ``zr`` 5 bits (soft shift 1)      10 / 4.88e-05      10 / 1.31e-02
detector ``zr`` 7 bits (soft shift 5)      10 / 0             10 / 1.61e-03
soft shift 3                               10 / 0             10 / 5.22e-03
soft shift 5                               10 / 0             10 / 5.22e-03
========================================== ================== ==================

At the workload level the formats of the specification deliver every
codeword after lock without a bit error. The floating-point receiver locks
one frame earlier. At 7 dB the specification delivers the same codewords as
the floating-point receiver, at about 20 times its bit error rate. The
equalizer adapts on the detector's sample only, and the floating-point loop
then settles well. The fixed-point loop at the default step hardly moves (see
below), so the equalizer gains little over its start.

The equalizer update is rounded. An earlier form that truncated it
(``asr`` in place of ``rnd``) pulled every tap toward negative values: on
the workload case 59% of the update terms were 0 and 34% were -1, and over
12 frames the taps moved from ``(0, 0), (256, 0), (0, 0)`` to
``(-276, -186), (166, -215), (-176, -68)`` without settling. That was
measured with three taps and with every sample adapting. With rounding and
the update on the detector's sample only, every update term at the default
step (``EQ_MU`` 6) is zero on the workload case, and the taps end at
``(0, 0), (253, 0)`` (the script prints both figures after the table). The
default step is therefore slow, and at 13 dB the equalizer does not adapt at
all. Steps of 3 and 4 diverged on a 30-frame run at 10 dB with every sample
adapting, so the default was kept at 6; that run has not been repeated with
the present rule. The 14-bit accumulator, whose update shift is two bits
smaller, rounds fewer updates to zero and reaches no bit error at 7 dB on
this run; an 18-bit one gains nothing.

The correlator operands are not critical: 5 and 7 bits give the same error
rates as 6 bits within the statistics of one run. A narrower ``zr`` costs a
factor of about 7 at 7 dB, and a wider one gains little. The soft value
truncates, so its sign is the sign of ``d`` and the hard decision has no
offset for any shift. The shift of 4 places the wanted ``|d|`` of about 64
(at the default radius) near the middle of the soft range, which leaves the
decoder graded values, and the hard-decision error rate does not depend on
it.
