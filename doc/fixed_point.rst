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
``g``                        ``sat(rnz(z * err, 12), 10)``
update operand ``yr``        ``y`` to 6 bits (``rnz 4``)
update ``u``                 ``rnz(g * conj(yr), EQ_MU)``, on the detector's sample only   accumulator units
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

The specification gives no operating range for the channel, so the step was
also checked on six channels around the workload channel. Each changes one
property of the workload channel and keeps the rest. The signal-to-noise ratio
is defined as before, at the aperture's nominal gain before scintillation.

==================== ================================================================
condition            change from the workload channel
==================== ================================================================
workload             none (echo 0.25 one sample late, roll-off 0.5, log-gain deviation 0.2, phase deviation 0.5 rad, time constant 6,000 samples)
no echo              echo removed
strong echo          echo 0.5, same delay and phase
narrow roll-off      roll-off 0.25, so the timing offset of 0.3 sample leaves more interference
deep scintillation   log-gain deviation 0.5 on every aperture
fast scintillation   time constant of gain and phase 1,500 samples
phase drift          phase deviation 1.5 rad on every aperture
==================== ================================================================

With deep scintillation, up to 0.28% of the sample components reach the
limits of the 8-bit input. On the other channels it is at most 0.003%.

The runs take the fixed-point receiver at steps 2 to 6 and with the
equalizer off, on seeds 101 to 104 with 30 frames each::

    for condition in workload no-echo strong-echo narrow-rolloff deep-scintillation fast-scintillation phase-drift; do
        python3 model/format_study.py --eq-mu 2 3 4 5 6 --condition $condition --snr 10 7 5 --seeds 101 102 103 104 --frames 30
    done

Each cell gives the bit error rate over all four seeds. One error is about
4.4e-06. The workload rows repeat the table above.

==================== ====== ======= ======= ======= ======= ======= =============
condition            SNR    step 2  step 3  step 4  step 5  step 6  equalizer off
==================== ====== ======= ======= ======= ======= ======= =============
workload             10 dB  0       0       0       0       1.4e-04 1.4e-04
\                    7 dB   8.7e-06 4.4e-06 4.4e-06 3.5e-05 9.2e-03 6.7e-03
\                    5 dB   7.0e-05 1.3e-04 3.1e-04 8.0e-04 2.7e-02 2.2e-02
no echo              10 dB  0       0       0       0       1.3e-05 1.3e-05
\                    7 dB   0       4.4e-06 4.4e-06 1.7e-05 6.4e-04 6.6e-04
\                    5 dB   1.7e-04 1.7e-04 2.5e-04 5.1e-04 4.4e-03 4.5e-03
strong echo          10 dB  4.4e-06 4.4e-06 0       8.8e-03 2.2e-05 8.7e-04
\                    7 dB   2.5e-04 2.3e-04 1.6e-03 2.0e-02 1.2e-03 7.9e-03
\                    5 dB   2.3e-03 2.5e-03 2.9e-03 5.1e-02 7.1e-03 2.2e-02
narrow roll-off      10 dB  0       0       0       0       1.7e-03 1.6e-03
\                    7 dB   8.7e-06 0       4.4e-06 1.6e-04 1.0e-02 1.5e-02
\                    5 dB   4.8e-05 4.8e-05 2.9e-04 9.7e-04 3.8e-02 3.8e-02
deep scintillation   10 dB  0       0       0       8.6e-06 5.2e-03 1.1e-03
\                    7 dB   3.0e-05 1.3e-05 3.0e-05 1.8e-04 1.3e-02 5.9e-03
\                    5 dB   2.9e-04 2.6e-04 4.1e-04 1.2e-03 3.3e-02 1.9e-02
fast scintillation   10 dB  0       0       0       0       4.8e-04 4.6e-04
\                    7 dB   8.7e-06 0       2.2e-05 2.2e-04 9.4e-03 6.9e-03
\                    5 dB   3.4e-04 4.2e-04 8.7e-04 1.9e-03 3.1e-02 2.4e-02
phase drift          10 dB  0       0       0       0       2.7e-03 1.8e-03
\                    7 dB   4.4e-06 4.4e-06 1.3e-05 1.3e-04 8.8e-03 8.9e-03
\                    5 dB   1.4e-04 2.1e-04 5.5e-04 1.4e-03 3.1e-02 2.6e-02
==================== ====== ======= ======= ======= ======= ======= =============

At each condition and level every receiver delivered the same number of
codewords (112 to 114 over the four seeds), with two exceptions. With the
strong echo, steps 2 and 3 delivered 111 codewords where step 6 delivered
112, and step 5 delivered only 24 or 25 of the 28 codewords of seed 101 at
every level. With fast scintillation at 5 dB, step 6
delivered 109. The errors come in bursts (at step 3 and 5 dB the four seeds
give 9, 4, 10 and 6 errors on the workload channel), so a factor of two
between cells with a few tens of errors is within the spread of the seeds.

Steps 2 and 3 give the lowest error rates on every channel, apart from
single errors at 10 dB. They differ by less than the spread of the seeds.
Step 2 is slightly ahead at 5 dB on four channels and step 3 at 7 dB on
five. Step 4 costs a factor of 1.2 to 6 against step 3 at 5 dB. Step 5 is
worse again and fails with the strong echo. There the side tap walks to
``(99, 2)`` and the centre tap falls to ``(175, -1)`` over 30 frames at
10 dB, and the other seeds make 222 to 1,176 errors at 7 dB. Step 6
gives error rates of the order of the equalizer off, except with the strong
echo. Step 2 leaves the taps closer to the limit of 511 (largest component
441 with the strong echo at 10 dB, against 413 at step 3) and with a higher
noise gain (2.40 against 2.11). The reset value of 3 is therefore kept.

With the strong echo, the fixed-point receiver at steps 2 and 3 makes fewer
errors than the floating-point receiver at the same step (2.3e-04 against
8.7e-04 at step 3 and 7 dB). The cause was not analysed. The channel model has
no laser phase noise common to all apertures, so that case is not covered.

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
