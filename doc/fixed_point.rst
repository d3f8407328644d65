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

============================ ================================================================ ==========================
quantity                     format                                                           scale
============================ ================================================================ ==========================
input sample ``x``           8 bits per component                                             ADC units
weight ``w``                 10 bits per component                                            256 is 1.0
combiner output ``y``        ``sat(rnd(sum, 8), 10)``                                         ADC units
correlator operands          ``x`` to 6 bits (``rnd 2``), ``y`` to 6 bits (``rnz 4``)
correlator result ``c``      21 bits, exact over 256 samples
target ``t``                 10 bits, signed common exponent from 8 significant bits
tap accumulator ``acc``      16 bits per component                                            16384 is 1.0
tap ``c_i``                  ``asr(acc, 6)``, 10 bits                                         256 is 1.0
equalizer output ``z``       10 bits per component
error ``err``                ``sat(rnd(EQ_RADIUS - |z|^2, 6), 12)``
``g``                        ``sat(rnz(z * err, 12), 10)`` if ``err >= EQ_RADIUS >> 8``,
                             else ``sat(rnd(z * err, 12), 10)``
update operand ``yr``        ``y`` to 6 bits (``rnd 4``)
update ``u``                 ``rnz(g * conj(yr) - l, EQ_MU)`` if ``|err| >= EQ_RADIUS >> 8``, accumulator units
                             else ``rnd(g * conj(yr) - l, EQ_MU)``,
                             on the detector's sample only, with ``l = rnd(acc, 11)``
                             for the side tap and 0 for the centre tap
detector operand ``zr``      ``z`` to 6 bits (``rnd 4``)
soft value                   ``sat(asr(d, 4), 4)``
============================ ================================================================ ==========================

Study
-----

The channel is the workload channel (four apertures, scintillation, one echo,
timing offset 0.3 sample) with another seed and 12 frames. The noise level is
the signal-to-noise ratio of one aperture at its nominal gain, once at the
workload level (13 dB) and once well below it (7 dB). Each variant changes
one format of the specification and keeps the rest. Where a variant moves a
scale, the following shift is changed with it so that the signal level at
the next stage stays the same (for the tap accumulator, the update and leak
shifts move with the fraction bits). Each cell gives the codewords that the framer
delivered and the hard-decision bit error rate over them.

The table was made with::

    python3 model/format_study.py

========================================== ================== ==================
format                                     13 dB              7 dB
========================================== ================== ==================
floating point                             11 / 0             10 / 0
specification                              10 / 0             10 / 4.88e-05
tap accumulator 14 bits (``c = acc >> 4``) 10 / 0             10 / 9.77e-05
tap accumulator 18 bits (``c = acc >> 8``) 10 / 0             10 / 0
correlator operands 5 bits                 10 / 0             10 / 1.46e-04
correlator operands 7 bits                 10 / 0             10 / 4.88e-05
detector ``zr`` 5 bits (soft shift 1)      10 / 0             10 / 2.93e-04
detector ``zr`` 7 bits (soft shift 5)      10 / 0             10 / 0
soft shift 3                               10 / 0             10 / 4.88e-05
soft shift 5                               10 / 0             10 / 4.88e-05
========================================== ================== ==================

At the workload level every format delivers every codeword after lock
without a bit error, and the floating-point receiver locks one frame earlier.
At 7 dB the specification makes one error in ten codewords, and the
floating-point receiver none. One error is 4.9e-05 here, so only the 5-bit
``zr`` (six errors) is clearly worse at this length. The other variants make
none to three errors.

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
step 2        112 / 0       112 / 0       112 / 8.7e-06 112 / 2.6e-04 113 / 4.3e-06 113 / 1.5e-04 21.9%
step 3        112 / 0       112 / 0       112 / 8.7e-06 112 / 2.7e-04 113 / 4.3e-06 113 / 1.5e-04 27.2%
step 4        112 / 0       112 / 0       112 / 1.3e-05 112 / 3.1e-04 113 / 1.3e-05 113 / 3.1e-04 34.4%
step 5        112 / 0       112 / 0       112 / 4.4e-06 112 / 3.9e-04 113 / 2.2e-05 113 / 6.8e-04 37.6%
step 6        112 / 0       112 / 0       112 / 1.3e-05 112 / 5.3e-04 113 / 7.3e-05 113 / 1.3e-03 37.5%
equalizer off 112 / 4.4e-06 112 / 1.3e-04 112 / 5.2e-03 112 / 2.2e-02
============= ============= ============= ============= ============= ============= ============= ==========

Near the radius (``|err|`` below ``EQ_RADIUS >> 8``) an update term is 0
whenever ``g * conj(yr) - l`` lies within ``2**(EQ_MU - 1)`` of 0, so the
equalizer has a dead zone there that widens with ``EQ_MU``. In every run of
the study 18% to 33% of the terms are 0 at steps 2 and 3 and 28% to 43% at
steps 4 to 6. The updates with every term 0 make up 0.6% to 7.0% at step 2,
7.5% to 12% at step 3 and 17% to 38% at steps 4 to 6. On every channel and at
every step the share of zero terms is lower at 5 dB than at 10 dB, and so is
the share of updates with every term 0, except at step 2 with the strong echo
and the narrow roll-off. Every step delivers as many codewords as the others,
and step 3 makes 1.8 times the errors of floating point at 5 dB.

Far from the radius a term is 0 only when ``g * conj(yr) - l`` is 0, and the
smallest nonzero term is one accumulator step whatever ``EQ_MU``, so at large
steps this floor sets the rate of adaptation. At the end of the first frame
the taps of steps 5 and 6 are identical and those of step 4 differ by one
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
2    456               441               95                150               1.48       1.40
3    403               391               73                111               1.51       1.47
4    385               333               60                80                1.73       1.52
5    384               325               59                55                1.93       1.47
6    385               317               61                34                2.09       1.34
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
\                    7 dB   8.7e-06 8.7e-06 1.3e-05 4.4e-06 1.3e-05 5.2e-03
\                    5 dB   2.6e-04 2.7e-04 3.1e-04 3.9e-04 5.3e-04 2.2e-02
no echo              10 dB  0       0       0       0       0       1.7e-05
\                    7 dB   4.4e-06 4.4e-06 0       4.4e-06 4.4e-06 7.4e-04
\                    5 dB   3.2e-04 3.1e-04 3.4e-04 4.0e-04 4.8e-04 4.3e-03
strong echo          10 dB  0       4.4e-06 7.0e-05 3.1e-05 1.7e-05 1.5e-03
\                    7 dB   2.1e-04 3.4e-04 7.7e-04 5.9e-04 3.5e-04 6.7e-03
\                    5 dB   2.1e-03 2.5e-03 4.3e-03 3.6e-03 2.4e-03 2.3e-02
narrow roll-off      10 dB  0       0       0       0       0       1.5e-03
\                    7 dB   4.4e-06 0       8.7e-06 4.4e-06 4.8e-05 1.3e-02
\                    5 dB   1.5e-04 1.4e-04 2.6e-04 4.1e-04 6.6e-04 4.0e-02
deep scintillation   10 dB  4.3e-06 0       0       4.3e-06 0       1.4e-03
\                    7 dB   4.3e-05 4.8e-05 5.6e-05 7.3e-05 6.5e-05 5.8e-03
\                    5 dB   4.8e-04 4.1e-04 4.4e-04 5.4e-04 7.3e-04 2.0e-02
fast scintillation   10 dB  0       0       0       0       0       2.2e-04
\                    7 dB   2.6e-05 1.7e-05 2.6e-05 3.9e-05 2.6e-05 6.7e-03
\                    5 dB   6.9e-04 7.6e-04 8.4e-04 9.0e-04 1.1e-03 2.4e-02
phase drift          10 dB  0       0       0       0       0       1.0e-03
\                    7 dB   1.7e-05 1.3e-05 2.2e-05 8.7e-06 3.1e-05 8.3e-03
\                    5 dB   4.2e-04 4.3e-04 5.2e-04 6.6e-04 8.3e-04 2.6e-02
==================== ====== ======= ======= ======= ======= ======= =============

At each condition and level every fixed-point receiver delivered the same
number of codewords (112 to 114 over the four seeds), except with the strong
echo, where steps 2 to 6 delivered 111 or 112. With the equalizer off, 109 or
110 were delivered at 5 dB with the strong echo, the narrow roll-off and fast
scintillation, and at 7 dB with the strong echo. The errors come in bursts
(at step 3 and 5 dB the four seeds give 16, 8, 17 and 21 errors on the
workload channel), so a factor of two between cells with a few tens of
errors is within the spread of the seeds.

Apart from the strong echo, steps 2 and 3 differ by less than the spread of
the seeds, and at 5 dB one of them gives the lowest error rate on every
channel. Steps 4 to 6 cost up to a factor of 1.8 (step 4) and 4.7 (step 6)
against step 3 at 5 dB, both with the narrow roll-off. With the strong echo
step 2 makes 1.2 to 1.6 times fewer errors than step 3 at 7 and 5 dB and none
against one at 10 dB, and step 4 is the worst. There the fixed-point receiver
at step 2 stays within 10% of floating point at the same step (2.1e-04
against 2.2e-04 at 7 dB). At steps 3 and 4 it makes more at every level
(3.4e-04 against 2.6e-04 at step 3 and 7 dB), at step 5 it makes more except
at 7 dB, and at step 6 it makes more only at 10 dB. The cause was not
analysed. The channel model has no laser phase noise common to all
apertures, so that case is not covered.

On these figures the reset value of 3 is not the best choice, although the
margin is small. Step 2 does as well on every other channel and makes 1.2 to
1.6 times fewer errors with the strong echo, and its larger taps (up to 440
of 511) and noise gain (2.26 against 2.04 at step 3, both with the strong
echo at 10 dB) show in no error rate.

The side tap leaks, and the centre tap does not. Before the step's rounding
the side tap's update subtracts ``l = rnd(acc, 11)`` from ``g * conj(yr)``,
where ``acc`` is the tap's accumulator four cycles before the update is added.
This pulls the tap towards zero by about ``2**-(11 + EQ_MU)`` of itself per
update. The floating-point receiver leaks in the same way without the
rounding. Against the same fixed-point receiver without the leak, it costs
errors at 5 dB on every channel except the strong echo, where it saves them.
At step 3 and 5 dB the other six channels make 1.3 to 2.4 times the errors
(2.4 on the workload channel), and at step 2 they make 1.7 to 3.3 times. With
the strong echo every step makes fewer errors at every level, 2.9 times fewer
at step 3 and 5 dB, 4.1 times fewer at step 3 and 7 dB and 1.5 times fewer at
step 2 and 5 dB. At 7 dB the other channels change by at most nine errors per
cell, at 10 and 13 dB by at most one, and no codeword count of the study
changes.

The accumulator variants keep the step and the leak, because their update
shift moves against the fraction bits (``EQ_MU + 6 - f`` for ``c = acc >> f``)
and their leak shift with them (``5 + f``). The dead zone near the radius
(half an accumulator step) and the floor of ``rnz`` far from it (one
accumulator step) follow the accumulator step, which is four times coarser
in tap units at 14 bits and four times finer at 18 bits. At 7 dB the 14-bit
accumulator makes two errors and the 18-bit one none, where 16 bits make
one. This length does not resolve a difference of one error, so neither
width is shown to gain over 16 bits.

Correlator operands of 7 bits make the same one error as 6 bits and those of
5 bits make three, so nothing is gained above 6 bits. A narrower ``zr`` makes
six errors at 7 dB where the specification makes one, and a wider one makes
none, a difference of one error that this length does not resolve.
The soft value truncates, so its sign is the sign of ``d`` and the hard
decision has no offset for any shift. The shift of 4 places the wanted
``|d|`` of about 64 (at the default radius) near the middle of the soft
range, which leaves the decoder graded values, and the hard-decision error
rate does not depend on it.
