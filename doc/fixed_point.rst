Fixed-point formats
===================

The datapath formats of the specification were checked on the reference
model (``model/demod_model.py``) against a floating-point version of the same
receiver. The floating-point receiver keeps every stage, delay and decision
rule of the fixed-point one, in the same units, and drops the rounding and
saturation. Its estimator never takes a negative exponent and still updates
the weights on a window whose correlations are all 0, so it differs only
where every correlation of a window is below 128. Both receivers run the
register reset values.

Formats
-------

============================ ============================================================= ==========================
quantity                     format                                                        scale
============================ ============================================================= ==========================
input sample ``x``           8 bits per component                                          ADC units
weight ``w``                 10 bits per component                                         256 is 1.0
combiner output ``y``        ``sat(rnd(sum, 8), 10)``                                      ADC units
correlator operands          ``x`` to 6 bits (``rnd 2``), ``y`` to 6 bits (``rnz 4``)
correlator result ``c``      21 bits, exact over 256 samples
target ``t``                 10 bits, signed common exponent from 8 significant bits
tap accumulator ``acc``      16 bits per component                                         16384 is 1.0
tap ``c_i``                  ``asr(acc, 6)``, 10 bits                                      256 is 1.0
equalizer output ``z``       10 bits per component
error ``err``                ``sat(rnd(EQ_RADIUS - |z|^2, 6), 12)``
``g``                        ``sat(rnz(z * err, 12), 10)`` if ``err >= EQ_RADIUS >> 8``,
                             else ``sat(rnd(z * err, 12), 10)``
update operand ``yr``        ``y`` to 6 bits (``rnd 4``)
update ``u``                 ``rnz(g * conj(yr), EQ_MU)`` if ``|err| >= EQ_RADIUS >> 8``,  accumulator units
                             else ``rnd(g * conj(yr), EQ_MU)``,
                             on the detector's sample only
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
specification                              10 / 0             10 / 0
tap accumulator 14 bits (``c = acc >> 4``) 10 / 0             10 / 4.88e-05
tap accumulator 18 bits (``c = acc >> 8``) 10 / 0             10 / 4.88e-05
correlator operands 5 bits                 10 / 0             10 / 4.88e-05
correlator operands 7 bits                 10 / 0             10 / 0
detector ``zr`` 5 bits (soft shift 1)      10 / 0             10 / 1.95e-04
detector ``zr`` 7 bits (soft shift 5)      10 / 0             10 / 0
soft shift 3                               10 / 0             10 / 0
soft shift 5                               10 / 0             10 / 0
========================================== ================== ==================

At the workload level every format delivers every codeword after lock
without a bit error, and the floating-point receiver locks one frame earlier.
At 7 dB the specification makes no error in ten codewords either. One error
is 4.9e-05 here, so only the 5-bit ``zr`` (four errors) is clearly worse at
this length.

The equalizer update is rounded because a truncated update (``asr``) is on
average half a step low in every term, which pulls every tap towards negative
values.

Step size
~~~~~~~~~

The equalizer's step ``EQ_MU`` resets to 3. The step study runs the
fixed-point receiver, the floating-point receiver at the same step and the
receiver with the equalizer off, on the workload channel with seeds 101 to
104 and 30 frames each::

    python3 model/format_study.py --eq-mu 2 3 4 5 6 --snr 13 10 7 --seeds 101 102 103 104 --frames 30
    python3 model/format_study.py --eq-mu 2 3 4 5 6 --snr 5 --seeds 101 102 103 104 --frames 30
    python3 model/format_study.py --eq-mu 2 3 4 5 6 --snr 10 --seeds 101 --frames 120

The first two commands make the table below. Each cell gives the codewords
delivered and the bit error rate over all four seeds (one error in 112
codewords is 4.4e-06). At 13 and 10 dB the floating-point receiver delivers
115 and 113 codewords without a bit error at every step. The last column gives the share of the fixed-point
update terms (per component) that are 0 at 10 dB.

============= ============= ============= ============= ============= ============= ============= ==========
receiver      13 dB         10 dB         7 dB          5 dB          floating 7 dB floating 5 dB zero terms
============= ============= ============= ============= ============= ============= ============= ==========
step 2        112 / 0       112 / 0       112 / 4.4e-06 112 / 7.8e-05 113 / 4.3e-06 113 / 7.3e-05 27.1%
step 3        112 / 0       112 / 0       112 / 8.7e-06 112 / 1.1e-04 113 / 4.3e-06 113 / 9.1e-05 29.5%
step 4        112 / 0       112 / 0       112 / 8.7e-06 112 / 2.0e-04 113 / 8.6e-06 113 / 1.3e-04 36.5%
step 5        112 / 0       112 / 0       112 / 8.7e-06 112 / 2.9e-04 113 / 1.7e-05 113 / 4.5e-04 38.6%
step 6        112 / 0       112 / 0       112 / 1.3e-05 112 / 3.6e-04 113 / 5.2e-05 113 / 1.1e-03 37.9%
equalizer off 112 / 4.4e-06 112 / 1.3e-04 112 / 5.2e-03 112 / 2.2e-02
============= ============= ============= ============= ============= ============= ============= ==========

Near the radius (``|err|`` below ``EQ_RADIUS >> 8``) an update term is 0
whenever its product ``g * conj(yr)`` lies within ``2**(EQ_MU - 1)`` of 0,
so the equalizer has a dead zone there that widens with ``EQ_MU``. In every
run of the study 19% to 34% of the terms are 0 at steps 2 and 3 and 29% to
44% at steps 4 to 6. The updates with every term 0 make up 8.2% to 13% at
steps 2 and 3 and 19% to 39% at steps 4 to 6. On every channel and at every
step both shares are lower at 5 dB than at 10 dB. Every step delivers as
many codewords as the others, and step 3 stays within a factor of 1.3 of
floating point at 5 dB.

Far from the radius a term is 0 only when its product is 0, and the smallest
nonzero term is one accumulator step whatever ``EQ_MU``, so at large steps
this floor sets the rate of adaptation. Up to the end of the first frame the
taps of steps 5 and 6 are identical and those of step 4 differ by one
(``(26, -11), (283, 0)`` against ``(26, -11), (284, 0)`` for seed 101 at
10 dB). Steps 5 and 6 keep the taps moving about as much as step 4. At 5 dB
the fixed-point receiver at steps 5 and 6 does better than floating point at
the same step, and worse than at step 3.

The third command runs 120 frames at 10 dB with seed 101. Every step delivers
118 codewords without a bit error, against 92 errors with the equalizer off,
and the taps neither diverge nor saturate:

==== ================= ================= ================= ================= ========== ==========
step largest component                   range, last 10 frames               noise gain at the end
---- ----------------------------------- ----------------------------------- ---------------------
\    fixed             floating          fixed             floating          fixed      floating
==== ================= ================= ================= ================= ========== ==========
2    429               419               82                123               1.54       1.53
3    400               388               67                97                1.43       1.62
4    384               333               53                73                1.52       1.63
5    382               318               48                52                1.80       1.50
6    383               315               55                33                2.14       1.31
==== ================= ================= ================= ================= ========== ==========

The largest component is taken over every tap and frame against the limit
of 511. The range is the largest difference between the highest and lowest value
of one tap component over the last 10 frames, and the noise gain is the sum
of ``|c_i / 256|**2``.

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
workload             10 dB  0       0       0       0       0       1.3e-04
\                    7 dB   4.4e-06 8.7e-06 8.7e-06 8.7e-06 1.3e-05 5.2e-03
\                    5 dB   7.8e-05 1.1e-04 2.0e-04 2.9e-04 3.6e-04 2.2e-02
no echo              10 dB  0       0       0       0       0       1.7e-05
\                    7 dB   4.4e-06 0       0       4.4e-06 0       7.4e-04
\                    5 dB   1.7e-04 1.7e-04 2.0e-04 2.4e-04 2.5e-04 4.3e-03
strong echo          10 dB  8.8e-06 6.5e-05 1.5e-03 6.5e-04 1.4e-04 1.5e-03
\                    7 dB   3.3e-04 1.4e-03 7.1e-03 3.9e-03 1.2e-03 6.7e-03
\                    5 dB   3.2e-03 7.4e-03 1.7e-02 1.1e-02 5.5e-03 2.3e-02
narrow roll-off      10 dB  0       0       0       0       0       1.5e-03
\                    7 dB   4.4e-06 4.4e-06 8.7e-06 1.3e-05 2.6e-05 1.3e-02
\                    5 dB   8.3e-05 7.4e-05 1.6e-04 3.2e-04 4.8e-04 4.0e-02
deep scintillation   10 dB  0       0       0       0       4.3e-06 1.4e-03
\                    7 dB   2.2e-05 3.0e-05 2.6e-05 3.5e-05 6.0e-05 5.8e-03
\                    5 dB   2.9e-04 3.2e-04 3.4e-04 4.7e-04 6.4e-04 2.0e-02
fast scintillation   10 dB  0       0       0       0       0       2.2e-04
\                    7 dB   1.3e-05 1.3e-05 4.4e-05 3.9e-05 3.5e-05 6.7e-03
\                    5 dB   3.6e-04 4.5e-04 5.9e-04 7.2e-04 8.3e-04 2.4e-02
phase drift          10 dB  0       0       0       0       0       1.0e-03
\                    7 dB   4.4e-06 8.7e-06 4.4e-06 2.6e-05 1.7e-05 8.3e-03
\                    5 dB   2.4e-04 2.1e-04 3.7e-04 5.0e-04 6.0e-04 2.6e-02
==================== ====== ======= ======= ======= ======= ======= =============

At each condition and level every fixed-point receiver delivered the same
number of codewords (112 to 114 over the four seeds), except with the strong
echo, where steps 2 to 6 delivered 111 or 112. With the equalizer off, 109 or
110 were delivered at 5 dB with the strong echo, the narrow roll-off and fast
scintillation, and at 7 dB with the strong echo. The errors come in bursts
(at step 3 and 5 dB the four seeds give 6, 3, 9 and 8 errors on the
workload channel), so a factor of two between cells with a few tens of
errors is within the spread of the seeds.

Apart from the strong echo, steps 2 and 3 differ by less than the spread of
the seeds, and at 5 dB one of them gives the lowest error rate on every
channel. Steps 4 to 6 cost up to a factor of 2.2 (step 4) and 6.5 (step 6)
against step 3 at 5 dB, both with the narrow roll-off. With the strong echo
step 2 makes 2.3 to 7.4 times fewer errors than step 3, and step 4 is the
worst. There the fixed-point receiver at step 2 makes fewer errors than
floating point at the same step (3.3e-04 against 1.8e-03 at 7 dB), and at
steps 3 to 5 it makes more (1.4e-03 against 8.8e-04 at step 3). At step 6
it makes more only at 10 dB. The cause was not analysed. The channel model
has no laser phase noise common to all apertures, so that case is not
covered.

On these figures the reset value of 3 is not the best choice. Step 2 does as
well on every channel and makes 2.3 to 7.4 times fewer errors with the strong
echo, and its larger taps (up to 448 of 511) and noise gain (2.59 against
2.03 at step 3, both with the strong echo at 10 dB) show in no error rate.

The accumulator variants keep the step, because their update shift moves
against the fraction bits (``EQ_MU + 6 - f`` for ``c = acc >> f``). The dead
zone near the radius (half an accumulator step) and the floor of ``rnz`` far
from it (one accumulator step) follow the accumulator step, which is four
times coarser in tap units at 14 bits and four times finer at 18 bits. At
7 dB the 14-bit and the 18-bit accumulators make one error each where 16
bits make none, so neither gains over 16 bits.

The correlator operands are not critical, since 5 and 7 bits differ from 6
bits by at most one error. A narrower ``zr`` makes four errors at 7 dB where
the specification makes none, and a wider one gains nothing at this length.
The soft value truncates, so its sign is the sign of ``d`` and the hard
decision has no offset for any shift. The shift of 4 places the wanted
``|d|`` of about 64 (at the default radius) near the middle of the soft
range, which leaves the decoder graded values, and the hard-decision error
rate does not depend on it.
