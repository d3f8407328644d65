Hermippe-DEMOD verification
===========================

The top-level testbench ``tb/hermippe_demod_tb.sv`` (module
``hermippe_demod_tb``) drives ``hermippe_demod`` through its ports only and
checks it against the vectors that the reference model writes to
``tests/cases/``. One build serves every run, and the plusarg ``+test`` selects
the run. Every run has a watchdog, counts its checks, and ends with
``BENCH PASS`` only when it made at least one check and none failed.

Stimulus
--------

The clocks run at their periods with fixed phase offsets, so that no two
domains share edges. ``+period_ns`` sets the ``clk_dsp`` period.

========== ========= ====================== =====================================
clock      period    first rising edge      notes
========== ========= ====================== =====================================
clk_dsp    7.518 ns  0.370 ns
clk_fec    10 ns     3.050 ns               random in ``reset_random``
clk_ring   40 ns     11.700 ns              random in ``reset_random``
scan_clk   40 ns     25.3 ns                runs in ``ring`` and ``config``
========== ========= ====================== =====================================

Inputs change 1 ns after a ``clk_dsp`` or ``clk_fec`` rising edge and 5 ns
after a ``clk_ring`` rising edge. Outputs are sampled 0.1 ns (``clk_fec``) or
0.2 ns (``clk_ring``) before the edge at which they are taken. The test pins
stay at ``func`` except in the ``ring`` and ``config`` runs.

At power-up the three resets fall 20 ns after time zero, so that
asynchronous resets see an edge as they would when leaving X, and rise at
220 ns (``rst_ring_n``), 253 ns (``rst_fec_n``) and about 284 ns
(``rst_dsp_n``). Every later pulse is 120 ns long unless a run says otherwise.
The release of ``rst_dsp_n`` is kept at least 1 ns ahead of the next
``clk_dsp`` edge, which is ``E0``. Line ``n`` of ``samples.hex`` is presented
at rising edge ``E0 + 2 + n``, and zero samples are presented before it and
after the end of the file. A ``clk_dsp`` reset restarts the file from
``n = 0``.

Unless a run says otherwise, ``dec_ready`` is low in every ``clk_fec`` cycle
whose index modulo 8 is 5 and high otherwise (the ready pattern). This keeps up
with the block by a wide margin, because a codeword of 256 words needs 293
``clk_fec`` cycles against 3,127 per frame. After every reset, ``dec_ready`` is
forced high for the first eight ``clk_fec`` cycles.

Scoreboard and monitors
-----------------------

A codeword is 256 transfers beginning with ``dec_sop``. Each complete codeword
must equal an expected codeword of ``codewords.hex`` at or after the next
expected index, so codewords are never repeated or reordered. A skipped
expected codeword is counted as missing, and a run allows it only where a
reset or a full queue explains it (at most two per ``rst_fec_n`` pulse). A
``clk_dsp`` reset restarts the expected list at its first codeword, and only
codewords offered after the reset are held to it.

The monitors also check:

* ``dec_valid`` is low while ``rst_fec_n`` is low, and from the third
  ``clk_fec`` edge of a ``rst_dsp_n`` pulse on.
* An offered word holds its data and ``dec_sop`` until it is taken, outside
  resets.
* A codeword is cut short only by a reset, and no word is taken after the
  reset without a new ``dec_sop``.
* ``dec_`` outputs change only within 1 ns after a ``clk_fec`` rising edge,
  or at the instant ``rst_fec_n`` falls. ``ring_out_`` outputs change only
  after a ``clk_ring`` rising edge, or at the instant ``rst_ring_n`` falls.
* Consecutive codewords start (``dec_sop`` first offered) 4,160 ``clk_dsp``
  periods apart, or a whole multiple of that in the sync-loss case, within two
  ``clk_fec`` periods.
* Ring packets to this node come back complete, with the done bit set, one
  ``clk_ring`` cycle after each byte, with read data or written data as the
  register model says.

Test mode
---------

The testbench keeps a model of the ``occ_dsp`` and ``occ_fec`` clock
controllers, driven by the test pins as the clock controller section of the
specification describes them: two-flop synchronizers on ``test_mode``,
``scan_en`` and ``test_occ_sel``, a gate that closes on the edge after the
synchronized ``test_mode`` is high, and exactly two edges passed after a
synchronized fall of ``scan_en`` in the selected domain. In shift the model
passes no edge, because ``scan_clk`` is stopped.

The edges that a domain receives are counted through its data. The sample
feed advances only on the ``clk_dsp`` edges that the model passes, so the
datapath sees the sample file without a gap or a repeat only if it receives
exactly those edges. One edge more or less moves every later sample against
the framer, and the codewords no longer match. In the same way the decoder
port monitor judges only the ``clk_fec`` edges that the model passes. With
``dec_ready`` high and a codeword in transfer, a fec capture must take
exactly two words, and the words offered after test mode must continue the
codeword from the third. The test pins change 2 ns after a ``clk_fec`` edge
and at least 0.5 ns away from any ``clk_dsp`` edge, so the model and the
controllers take them on the same edges.

Runs
----

========================================= =============================================================================
plusargs                                  checks
========================================= =============================================================================
``+test=workload``                        The workload case against every expected codeword, in order and complete.
                                          Prints ``FIGURE sample_rate_pct`` (the percentage of expected codewords, from
                                          the first that the model delivers, that arrived complete, matching and in
                                          order). Frame spacing, then ``CW_COUNT``, ``DROP_COUNT``, ``LOSS_COUNT``,
                                          ``STATUS`` and ``EVENT``.
``+test=gaps``                            As workload, with the gaps case (``smp_valid`` low on some cycles). Then the
                                          lost_sample case, whose single lost samples (at even and odd indices) fall
                                          in three codewords and a run of 24 lost samples in a fourth, all after lock,
                                          the cases ap_off_noise and ap_off_stuck (see Removing apertures) and the
                                          recovery cases fade, antiphase and restore. Each stream follows all three
                                          resets as at power-up, with the scoreboard cleared, and is checked against
                                          its own expected codewords and counters.
``+test=syncloss``                        Sync loss and reacquisition: every expected codeword, spacing in whole
                                          frames, ``STATUS`` polled every 3 us with consistent fields, ``LOSS_COUNT``
                                          equal to the number of gaps and to the losses seen in ``STATUS``, ``EVENT``
                                          bit 0 and its clearing. Then all three resets as at power-up and the
                                          lock_miss case, with ``SYNC_CFG`` written to 0x0023 (``SYNC_LOSS`` 2) from
                                          its ``meta.hex`` before the first marker. The framer finds frame 1, returns
                                          to ``SEARCH`` at the corrupted marker of frame 2, locks at frame 4 and misses
                                          the marker of frame 5, its first in ``LOCK``. Every codeword from frame 4 on
                                          must arrive, with ``LOSS_COUNT`` and ``EVENT`` at 0, so the miss count must
                                          start from 0 in ``LOCK``. Then the case ap_off_all (see Removing apertures),
                                          the recovery cases surge and surge_clipped, the clean case (see Recovery
                                          cases) and the case surge_slow (see Step rounding case), each as a further
                                          stream of this run.
``+test=backpressure``                    ``dec_ready`` held low until the queue is full and all but the last two
                                          codewords have met it. The four queued codewords arrive intact and in order,
                                          ``DROP_COUNT`` equals the codewords missing at the port, ``EVENT`` bit 1 is
                                          set. Write-1-to-clear of ``EVENT`` timed well after, well before and across
                                          each later drop.
``+test=reset_dsp``                       ``rst_dsp_n`` alone for 120 ns at the first, middle and last nibble of a
                                          codeword being written and at its pointer advance. A ring read of ``CONTROL``
                                          in the first ``clk_ring`` cycle after each release, and a new sample stream
                                          from the first edge. ``STATUS``, ``DROP_COUNT`` and ``LOSS_COUNT`` cleared,
                                          the first two expected codewords after every restart. Then the workload
                                          case with ``dec_ready`` high, and ``rst_dsp_n`` falling 1, 5 and 9 ns
                                          before the ``clk_fec`` edge that takes word 254, the edge that takes word 0,
                                          and the edge that first offers word 0. Every release lies a multiple of
                                          5,000 ``clk_dsp`` periods after the power-up release, so codeword 0 is first
                                          offered on a predicted edge, which the run checks. Across each pulse
                                          ``CW_COUNT`` must rise by the codewords completed at the port.
``+test=reset_fec``                       ``rst_fec_n`` alone in one stream, in codewords 1, 3 and 5 (first, middle and
                                          last nibble) and at the pointer advance of codeword 7, with a ring write in
                                          the first cycle after each release. The framer stays locked, ``CW_COUNT``
                                          restarts, the codeword after each nibble pulse and every codeword after the
                                          last pulse arrive, in order and never twice.
``+test=reset_ring``                      ``rst_ring_n`` alone at the four positions. Registers read their reset
                                          values, and not one codeword is lost or disturbed. A read of ``ID`` in the
                                          first cycle after each release is either answered correctly or ignored, never
                                          misread. Then ``rst_dsp_n`` restarts the stream with ``DEC_HOLD`` set, and
                                          once four codewords are queued, ``rst_ring_n`` pulses fall 0.8, 2.5, 4.2,
                                          5.8, 7.5 and 9.2 ns after a ``clk_fec`` edge. ``dec_valid`` must rise on
                                          exactly the edge that the Resets section of the specification gives.
                                          ``DEC_HOLD`` is set again after each pulse, and codewords dropped by the full
                                          queue are allowed in this part.
``+test=reset_offsets``                   Each reset 16 times for 120 ns, asserted at offsets k/16 of a ``clk_fec``
                                          period and (5k mod 16)/16 of a ``clk_dsp`` period. ``rst_ring_n`` pulses meet
                                          a codeword held by ``dec_ready`` low, which must stay offered. ``rst_fec_n``
                                          pulses follow each other 300 ns apart in mid-traffic. Every ``rst_dsp_n``
                                          pulse meets a codeword being read with ``dec_ready`` high one cycle in four.
                                          The output edge monitors and the scoreboard run throughout.
``+test=reset_random +seed=1 +rounds=4``  Four rounds (``+rounds``, two by default) of random traffic (noise or the
                                          workload, a random ready mode, random register writes), each followed by all
                                          three resets asserted and released in random order at random offsets.
                                          Registers and counters at their reset values, then the first two expected
                                          codewords of every round. Clock phases are random too.
``+test=ring``                            ``ID``, every rw register with all ones, zeros and a pattern (unlisted bits
                                          read 0), writes to read-only and reserved addresses, reserved reads, packets
                                          for other nodes and done packets passed unchanged, five packets back to back,
                                          packets cut after one to three bytes, all while ``scan_clk`` runs. Then
                                          ``test_mode`` with ``scan_clk`` stopped: the ring outputs hold with no
                                          capture and in captures of the other domains, and a ring capture
                                          (``test_occ_sel`` 11) forwards the offered byte and nothing after it.
                                          Then the workload stream after ``rst_dsp_n`` with ``dec_ready`` high. Once
                                          codeword 0 is 64 words into its transfer, ``test_mode`` rises, and shift
                                          alternates with captures of 01, 10, 00, 11 and 00, 400 ns each (see Test
                                          mode). The fec capture takes exactly two words and the others none. All
                                          11 expected codewords must then arrive in order and complete, with
                                          ``LOSS_COUNT`` 0 and the framer in ``LOCK``. Then a burst across the release
                                          of ``rst_ring_n`` (130 ns low, released 2.5, 10.5 and 17.5 ns into the
                                          ``clk_ring`` high phase before edge ``E``), in two forms: a write of
                                          ``EQ_RADIUS`` at ``E`` followed by a read of ``CONTROL``, and a write begun
                                          at ``E - 1`` followed by a write for node 1. The forwarded bytes must form
                                          whole packets, each passed unchanged or taken, or be absent. Only a write
                                          that left as taken may change its register. A write and read-back after an
                                          idle cycle must be taken.
``+test=config``                          ``EST_MU`` written after the first transfer, with no reset, must change the
                                          delivered codewords. Non-default values in every rw register, then each reset
                                          alone. After ``rst_dsp_n`` the registers keep their values, ``DEC_HOLD``
                                          still holds the reader, and no codeword equals the default-configuration
                                          expectation. After ``rst_fec_n``, ``DEC_HOLD`` holds again. ``DEC_HOLD`` set
                                          mid-codeword lets that codeword finish and no other start. ``rst_ring_n``
                                          is then held low for 2 us with codewords queued, and a codeword must start
                                          while it is still low. The copies must therefore take the defaults from the
                                          partner reset, since the ring node cannot resend anything before the
                                          release. Then ``rst_ring_n`` in each of ten cycles after a write of
                                          ``DEC_HOLD``, after which the reader must not hold. Then eight rounds of the
                                          tester's return to ``func`` (part ``test_mode_return``), after a power-up
                                          with ``smp_valid`` low and with no reset between them. ``test_mode`` rises,
                                          ``scan_en`` 400 ns later with ``scan_clk`` low, and 400 ns after that 16
                                          ``scan_clk`` cycles shift random ``scan_in`` with ``test_occ_sel`` 00.
                                          ``scan_en`` falls 20 ns after the last pulse and ``test_mode`` 60 ns after
                                          that. Each round starts on a ``scan_clk`` rise and keeps every pin change
                                          0.5 ns or more from a ``clk_dsp`` edge. The block then runs 20 us in ``func``
                                          with a write of a random ``EQ_RADIUS`` 5 us in, while the RTL assertions are
                                          on and no output is judged, since scan leaves every domain in an arbitrary
                                          state. An assertion that fires fails the run. After all three resets the
                                          registers read their reset values, a write reads back, and codeword 0 arrives
                                          after ``rst_dsp_n``. Then shift and capture with the RTL assertions on:
                                          ``test_mode`` rises, ``scan_en`` 400 ns later, and 400 ns after that 450
                                          ``scan_clk`` cycles follow with ``scan_in[9]`` high and the other chains'
                                          inputs low, then captures of 01, 10, 11 and 00 with 20 shift cycles between
                                          them. A valid byte held at the ring input from before shift must reach the
                                          ring outputs in shift where ``scan_out`` stays low (RTL and synthesis
                                          netlist, whose flops take their functional inputs there). Where the chains
                                          are stitched, the shift is longer than every chain, so ``scan_out`` must read
                                          0x200 and the ring outputs all ones. Then ``func``, all three resets, a write
                                          and read-back, and codewords 0 and 1 after ``rst_dsp_n``.
``+test=reset_transfer``                  The workload case. ``rst_ring_n`` 24 times, from 0.3 ns to 39.4 ns in steps
                                          of 1.7 ns after the ``clk_ring`` edge that toggles ``req`` for a ``CONTROL``
                                          write of 0x0006 (``EST_EN`` clear, ``DEC_HOLD`` set), which changes both
                                          configuration buses. The registers then read their reset values and the next
                                          codeword matches the expectation, so neither copy keeps any part of the
                                          write. The write keeps ``EQ_EN``, because a spell without equalizer
                                          updates changes the later codewords, while one without the estimator does
                                          not, since its update repeats through each window. The copies return to
                                          their defaults in two ways, by the partner reset and by the transfer that
                                          the ring node sends after its own reset, so a fault in one alone is not
                                          seen by this run (see Reset mechanisms). ``rst_dsp_n`` 16 times once
                                          ``STATUS`` is no longer 0000, and ``rst_fec_n`` 16 times once a codeword has
                                          been counted, at offsets k/16 of a ``clk_ring`` period while the status
                                          snapshots cross. A read of ``STATUS`` or ``CW_COUNT`` in the first cycle
                                          after each release returns the value read before the pulse or 0000. After
                                          ``rst_dsp_n``, a read of ``STATUS`` issued when sample 173 of the restarted
                                          stream is presented returns 0000 in all 16 bits, since its snapshot is taken
                                          inside the first window after the reset at every ``clk_dsp`` period from
                                          6.667 to 7.518 ns (see Reset mechanisms), and ``DROP_COUNT`` and
                                          ``LOSS_COUNT`` then read 0000. Forty cycles after ``rst_fec_n``,
                                          ``CW_COUNT`` reads the codewords completed since the pulse. The pulses are placed
                                          to stress the RTL assertion ``held_before_capture`` (the held word is stable
                                          for one receiving period before each capture).
========================================= =============================================================================

Recovery cases
--------------

These cases upset the estimator or the equalizer and check that the block
delivers codewords again without ``rst_dsp_n``. They run the reset
configuration with a timing offset of 0.1 sample and no scintillation. An
amplitude step scales the signal of all four apertures and leaves the noise
unchanged. The generator fails unless the model delivers every frame from the
given one to the last without a bit error, counting frames from the first
whose marker begins after the input is whole again.

=============== ===== ========= ====== ============================================ ======== ===========
case            seed  amplitude SNR    input                                        frames   clean from
=============== ===== ========= ====== ============================================ ======== ===========
fade            61    60        30 dB  gains 1, phases 0.3, 1.1, 2.0, 4.0 rad. The  15       4th frame
                                       signal falls to 0.01 for samples 30,000 to
                                       35,399
antiphase       62    68        30 dB  gains 1, phases 0, pi + 0.05, pi/2 - 0.03,   6        3rd frame
                                       3pi/2 + 0.02 rad, from reset
restore         63    70        30 dB  gains 1, 0.08, 0.08, 0.08. Aperture 0        13       4th frame
                                       removed (``CONTROL`` 0x0013) in a gap in
                                       frame 3 and restored in a gap in frame 6
surge           71    11        13 dB  gains 1, phases 0, 0.3, 0.6, 0.9 rad. The    21       6th frame
                                       amplitude is 127 for 20,000 samples from
                                       the start of frame 8
surge_clipped   72    10        30 dB  as surge, with an amplitude of 250 (the      21       6th frame
                                       quantizer clips)
weak_surge      85    11        30 dB  as surge_clipped with an amplitude of 250    30       6th frame
                                       over 11, trapezoid symbols centred 0.1067
                                       sample after an even sample, no echo
=============== ===== ========= ====== ============================================ ======== ===========

Note that a symbol amplitude of 127 still puts about a fifth of the
components of the surge at the quantizer limits, because of the pulse
overshoot and the echo. The surge cases allow two frames more than the
others, because the centre tap must climb back from about a sixth of its
level before the surge. ``meta.hex`` holds the first clean frame as its ninth
value, and the bench requires a delivered codeword for every frame from that
one to the last.

The clean case has no upset. It has the seed 101, 40 frames, an amplitude of
61 at 30 dB, gains 0.71, 0.98, 0.97 and 0.70, phases 0.68, 0.77, 1.02 and
0.49 rad, trapezoid pulses, symbol centres 0.1212 sample after an even
sample, and neither echo nor scintillation. Every codeword from frame 1 on
must arrive and match the model. In the model the delivered decisions of
those frames equal the sent bits, and the side tap stays within 2048 (an
eighth of unity) through the whole case
(``test_clean_channel_keeps_side_tap_small``).

The case weak_surge ends its surge with the centre tap near a quarter of
unity, where most components of ``z`` are below 8. A gradient rounded half up
is then 0 on nearly every sample, the taps freeze and the framer loses sync
for good, so the case holds the gradient's sign rule. After it the centre
tap climbs until it saturates, because the link is too weak to reach the
radius. The model test
``test_weak_link_keeps_lock_through_clipped_surge`` runs the same link with
seeds 81 to 85 and requires lock throughout, a codeword in every frame and no
bit error from the third frame after the surge on.

The cases clean_a and clean_b are clean channels at 25 dB with trapezoid
symbols, 60 frames each, on which three taps walked until the codewords
carried bit errors:

======== ===== ========= ==================================== ======================== ===============
case     seed  amplitude gains                                phases (rad)             symbol centres
======== ===== ========= ==================================== ======================== ===============
clean_a  104   69        0.8387, 0.8718, 0.9467, 0.8507       3.8782, 3.4059, 0.9266,  0.1603 sample
                                                              1.0165
clean_b  103   56        0.6807, 0.8780, 0.9134, 0.9142       4.8500, 0.3471, 5.6915,  0.2219 sample
                                                              1.3870
======== ===== ========= ==================================== ======================== ===============

Two taps must deliver every codeword from frame 1 on, and
``test_two_taps_stay_bounded_on_clean_channels`` holds the side tap within a
quarter of unity (4096). ``test_two_taps_stay_bounded_on_long_clean_channels``
runs the channel of clean_b with seed 7 and that of clean_a with seed 2 for
1,300 frames (41 ms) in the model, with the same bound and no bit error from
frame 1 on. Without the side tap's leak the first walks into bit errors from
frame 832 on. ``make channel-sim`` (``scripts/run_channel_sim.sh``) runs the bench
tests ``clean_channels`` (both cases) and ``weak_surge`` on the RTL, and
``make taps-check`` (``scripts/check_taps.sh``) requires that every
``EQ_TAPS`` other than 2 stops elaboration.

The ``reset_random`` run allows one codeword that matches no expectation in
each round that switches the feed to noise, because the codeword in progress
at the switch is built from both. Without that, seed 4 with two rounds fails.

Step rounding case
------------------

The surge_slow case runs the equalizer at ``EQ_MU`` 14, where a nonzero update
product that rounds to 0 steps the tap by 1 with the product's sign. It has the
seed 76, 12 frames, an amplitude of 12 at 30 dB, gains 1, phases 0, 0.3, 0.6
and 0.9 rad, a timing offset of 0.4 sample, no scintillation and an echo of
0.5 at 1.7 rad. The amplitude is 240 for 10,000 samples from the start of
frame 4. The centre tap enters the surge at about 1.5 times its reset value,
so ``z`` clips and lies well off the sample, and the Q product of the centre
tap then reaches magnitudes of 4,096 to 8,191. A step of 0 in place of 1
there changes codewords 4 to 9, which the model tests check. The case begins
with 64 invalid samples. The testbench writes ``EQ_STEP`` from the tenth
value of ``meta.hex`` (0x000E) and restarts the stream with ``rst_dsp_n``, so
the resent step is in place before the first valid sample. All ten codewords
must arrive and match. With bit 12 of the step's rounding mask stuck at 1 in
the centre tap's Q step (mutant 29) and the RTL assertions removed, the
``syncloss`` run fails at codeword 4 of the case, which matches no expected
codeword.

Extra bench
-----------

A second bench of the same top (``[[extra_bench]]`` in
``signoff/demod.toml``) compiles the testbench together with
``tb/demod_monitors.sv``, whose monitors are bound inside the design. Its runs
count for the coverage and mutant checks only. The ``bench`` check and a
release do not run them. The monitors register with the testbench by upward
reference and count their checks there, and the testbench reports the counts
before its verdict. With ``+monitors`` a run fails unless four frame buffer
monitors are bound, and two configuration monitors or none.

========================= ====================================== ==================================================================
monitor                   bound to                               checks
========================= ====================================== ==================================================================
``frame_buffer_monitor``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``    Every port A write (``A_MEN`` and ``A_WEN`` high at a rising
                          (``fbuf0`` to ``fbuf3``)               ``A_CLK``) takes place at the instant of a rising ``clk_dsp`` edge
                                                                 of the testbench, and every port B read at a rising ``clk_fec``
                                                                 edge. The first wrong edge of each port is reported and all are
                                                                 counted. A run that reads a buffer at the decoder port fails if
                                                                 the monitor of that buffer checked no write or no read.
``config_resend_monitor`` ``cfg_sync`` (``u_cfg_dsp``,           After each release of the ring reset, and of the partner reset on
                          ``u_cfg_fec``)                         the ring side, one ``req`` toggle within two ``clk_ring`` cycles,
                                                                 with the held bus equal to the ring registers. The receiver must
                                                                 take it within four cycles, and the copy must then equal it. A
                                                                 later toggle needs a configuration that differs from the one last
                                                                 sent. Each monitor must see at least one transfer after a reset.
========================= ====================================== ==================================================================

====================================================== ==============================================================
plusargs                                               checks
====================================================== ==============================================================
``+test=config_resend +monitors``                      ``rst_ring_n`` six times, after the dsp registers alone were
                                                       changed (the fec bus keeps its default), after ``DEC_HOLD``
                                                       alone (the dsp bus keeps its default), after both, with the
                                                       defaults, and with a ``CONTROL`` write three cycles after the
                                                       release, while the first transfer can still be in flight.
                                                       Registers read their reset values after each pulse, and a
                                                       reader held by ``DEC_HOLD`` starts again. Codewords under
                                                       non-default settings are not judged.
``+test=power_up +short_power_up +monitors +seed=N``   Random register and memory start values
with ``+verilator+rand+reset+2 +verilator+seed+N``,    (``+verilator+rand+reset+2``), all three resets low for 120 ns,
N from 1 to 4                                          then registers and counters at their reset values, codewords 0
                                                       to 4 as the model gives them, and ``CW_COUNT``.
``+test=reset_random +rounds=2``                        As ``reset_random``, from random start values and a 120 ns
with ``+short_power_up +monitors +seed=N`` and the     power-up.
same start values, N from 1 to 4
====================================================== ==============================================================

The RTL assertions are off (``$assertoff``) from time zero until 100 ns after
the power-up releases ``rst_dsp_n``, in every run, because from random start
values the enable flops of the equalizer and the shared update can fire them
before any reset has acted. The mutant check puts ``+verilator+seed+1
+verilator+rand+reset+1`` ahead of each run's plusargs. Verilator takes the
last of repeated options, so the random-start runs keep their own start
values there, on the flat netlist.

In the flat netlists of the mutant check the frame buffer macros remain cells,
and their monitors bind and check as in RTL runs. ``cfg_sync`` has no instance
there, so ``config_resend`` then checks only the ports. The frame buffer
monitor compares the times of pin edges with the testbench clocks, which holds
only in zero-delay simulation, and it looks at the clock, enable and write
enable pins alone. Address and data faults are left to the scoreboard.

Limits of the testbench
-----------------------

Write-1-to-clear of ``EVENT`` meeting its hardware set in one ``clk_ring``
cycle cannot be isolated from the ports, because a read samples a register
only once per four-byte packet and the event's arrival varies with the status
snapshot. The run sweeps the clear across the predicted arrival and reports the
outcome, but checks only the clears that lie well before or well after the
event. A cut-short packet may leave with its done bit already set, because the
header leaves before the node can know that the packet will be cut. The
testbench accepts either header and checks the other bytes and the absence of
any effect. Whether a packet in the first cycle after ``rst_ring_n`` is taken
depends on the reset synchronizer, so either outcome is accepted.

Configuration values other than ``DEC_HOLD`` are seen only through the data,
so after ``rst_dsp_n`` the testbench checks that the data differ from the
default-configuration expectation rather than that each value is in use.
The vectors end during the frame after the last expected codeword. The
framer is still locked then, so it may deliver one more codeword built from
the zero samples that follow the file. Such a codeword is reported and not
judged.

Scan shift and the clock controllers' pulse timing against every clock phase
are covered by their own simulations. The testbench counts the edges of the
dsp and fec domains in capture (see Test mode) but not those of the ring
domain, which it checks only through the byte that a ring capture forwards.
Shift is tried only with ``scan_clk`` stopped.

With ``+reset_at_zero`` (resets low from time zero, no falling edge) the
block never leaves reset in Verilator, because the registers behind clock
gates whose enable does not include the reset (the combiner's active
weights, the shadow weights, the operand and correlator result registers)
see neither a clock edge nor a reset edge. This is a property of the
simulator's edge-driven RTL reset and not of the design. The same start on
the synthesized and the final netlist of ``full-6`` in the four-state
simulation, where the cell models take the reset as a level, leaves reset
and delivers codewords (``runs/reset_at_zero.rst``), and ``make final-sims``
repeats it on the final netlist.

Reset mechanisms
----------------

After ``rst_ring_n`` the configuration copies return to the defaults in two
ways. The partner reset loads the defaults into each copy while
``rst_ring_n`` is low, and the ring node sends the whole configuration once
its own reset ends. The long ``rst_ring_n`` of the ``config`` run is the
only check that tells the first from the second. The ring node also sends
the whole configuration after a partner reset, and ``config`` sees that
through ``EST_MU`` after ``rst_dsp_n`` and ``DEC_HOLD`` after ``rst_fec_n``.

The transfer after the ring node's own reset cannot be seen at the ports
while the partner reset works, and no port sequence shows its absence. After
the reset the ring registers hold the defaults and every copy already holds
them from the partner reset. A transfer also starts whenever the held bus
differs from the ring registers, so a bus left with an earlier value is
replaced at once, before a packet written after the release can reach a
register, and every later write starts a transfer of its own. A copy can
therefore differ from the ring registers only while a transfer is in flight,
with or without the resend. The twelve runs pass with the resend removed
(table below). The ``config_resend`` run of the extra bench checks the
transfer itself with a monitor bound to ``cfg_sync``, and ``make
monitor-sims`` runs it on the RTL with Verilator, at the time precision of
the design file's bench (100 fs for level ``demod_150``). The fault
``tests/faults/no_resend_after_ring_reset.patch`` removes the resend after
the ring node's own reset and keeps the one after a partner reset. Note that
the ring node's own reset also holds its partner reset synchronizers, so the
resend is made twice over in the RTL and the fault must remove both.

``STATUS`` after ``rst_dsp_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reset_transfer`` run reads ``STATUS`` once after each ``rst_dsp_n``
at a time that is counted in ``clk_dsp`` cycles from the release, and all
16 bits must read 0000. The read must return a snapshot that was taken
inside the first window after the reset at every ``clk_dsp`` period from
6.667 ns (level ``demod_150``) to 7.518 ns (level ``demod``). The time
follows from these figures alone:

* Specification, Sample stream and indices: ``E0`` is the first ``clk_dsp``
  edge at which the synchronizer samples ``rst_dsp_n`` high, and sample 0 is
  presented at the third edge, ``E0`` counted as the first. The bench
  releases the reset at least 1 ns before an edge and presents sample ``n``
  at edge ``E0 + 2 + n`` (``sample_time(n)``). The dsp domain leaves reset
  at ``E0 + 1`` through its two-flop synchronizer (specification, Resets),
  one period before sample 0.
* Specification, Detector: the symbol phase ``p`` is 0 after reset and
  changes only at the end of a window, and window 0 holds samples 0 to
  255. ``z[n]`` is registered edges after sample ``n`` is presented, so
  ``p`` cannot change before ``sample_time(256)``. The framer returns to
  ``SEARCH`` and the drop and loss counters to 0 with the reset, and the
  workload case's first marker ends at sample 4,631, so no other bit of
  ``STATUS`` can be set in window 0.
* Specification, Crossings: the snapshot is loaded on a ``clk_dsp`` edge
  and reaches the ring copy through a two-flop synchronizer, on a later
  ``clk_ring`` edge. The partner reset clears the ring copy to 0.
* Interface, Register ring: a read returns the register's value at the time
  byte 1 arrives. The bench drives a ring byte 5 ns after a ``clk_ring``
  rise, so a read issued at ``t`` has its header sampled 35 to 75 ns after
  ``t`` and byte 1 75 to 115 ns after ``t``, within 3 ``clk_ring`` cycles
  (120 ns).
* Interface, Where requests meet: a snapshot is at most 20 ``clk_ring``
  cycles (800 ns) old.

With the read issued at ``sample_time(N)`` and a ``clk_dsp`` period ``P``:

* The snapshot is taken before the phase can change when byte 1 arrives by
  ``sample_time(256)``: ``N * P + 120 <= 256 * P``, so ``N <= 256 - 120 / P``,
  which is 238 at 6.667 ns and 240 at 7.518 ns.
* The snapshot is taken after the dsp domain left reset, so that a value
  kept through the reset shows, when byte 1 arrives at least 800 ns after
  ``E0 + 1``: ``N * P + 75 - 800 >= -P``, so ``N >= 725 / P - 1``, which is
  108 at 6.667 ns and 96 at 7.518 ns.

Every ``N`` from 108 to 238 serves the whole range of periods. The bench
uses 173, the middle, which leaves 433 ns before the earliest end of
window 0 and 435 ns after the oldest snapshot that could still date from
the reset at 6.667 ns (504 and 583 ns at 7.518 ns). The bench fails the run
if its first read after the release has not ended by ``sample_time(173)``.
The read is timed from the sample feed, which the bench anchors at the
release, so the wait moves with the period, while the ``rst_fec_n`` series
keeps its 40 ``clk_ring`` cycles, since ``CW_COUNT`` depends on no
``clk_dsp`` window. The earlier form of the check, a read 40 ``clk_ring``
cycles after the pulse, came after the end of window 0 below about
6.95 ns and failed at level ``demod_150`` (``runs/grade_150.rst``).

Two planted faults (``tests/faults``) are listed in both sign-off
configurations with ``fails`` naming ``bench:run/test=reset_transfer``:

* ``phase_kept_in_reset``: ``rst_dsp_n`` leaves the detector's symbol phase
  as it was. The equalizer then adapts on the wrong samples of window 0
  after every reset, from power-up on, and 7 of the 12 runs fail on
  codewords at 6.667 and at 7.518 ns (``config``, ``gaps``, ``reset_dsp``,
  ``reset_offsets``, ``reset_random``, ``reset_ring``, ``reset_transfer``).
  In ``reset_transfer`` the 60 errors that the bench prints (of 129) are
  codeword errors of the ``rst_ring_n`` series, from the ``rst_dsp_n`` of
  its first sample-stream restart on, and the run ends at its 4 ms
  watchdog, so this fault is not seen to reach the ``STATUS`` check.
* ``status_phase_kept_in_reset``: only the phase that ``STATUS`` shows is
  kept through the reset, while the detector's choice and the equalizer use
  phase 0 in window 0 as specified. Only ``reset_transfer`` fails, on all 16
  ``STATUS`` reads at sample 173, at 6.667 and at 7.518 ns; the other 11 runs
  pass.

Faults tried
------------

Each fault below was made in a copy of the RTL for a bench build of its own,
and all twelve runs were then made on it. The RTL was not changed. The last
three rows were also tried on the extra bench, whose runs name the failing
check.

=============================================================== ============================== ==========================================================
fault                                                           runs that fail                 first failure
=============================================================== ============================== ==========================================================
``occ_dsp`` ``scan_en`` synchronizer output stuck at 1          ``ring``                       no dsp capture edges, every later codeword differs
``occ_fec`` ``scan_en_last`` stuck at 1                         ``ring``                       fec gate open through the capture, codeword 0 cut short
miss count entering ``LOCK`` set to 1                           ``syncloss``                   lock lost at frame 5, two codewords missing
copies ignore the partner ``rst_ring_n`` (defaults not loaded)  ``config``                     queued codewords still held 2 us into ``rst_ring_n``
no transfer after a partner reset                               ``config``                     codewords after ``rst_dsp_n`` equal the defaults' ones
tap updates taken on lost samples (the rule before R14)         ``gaps``                       lost_sample codeword 1 differs in 4 words; gaps fails too
``u_ring_rst_in_fec`` synchronizer output not reset             ``reset_ring``                 dec_valid rose on clk_fec edge 9, expected edge 8
no transfer after the ring node's own reset                     extra ``config_resend``        no configuration transfer within 2 clk_ring cycles
``fbuf1`` port A clock inverted                                 extra ``power_up``             port A write not on a clk_dsp rising edge
``fbuf0``, ``fbuf2`` port A and ``fbuf3`` port B clock inverted extra ``power_up``             4,096, 2,048 writes and 256 reads off their edges
=============================================================== ============================== ==========================================================

For the tap-update fault the equalizer's ``update_en`` was taken from the
detector's choice alone, and the ``lms_loop`` assertions were changed the
same way, so that only the ports could show it. With the assertions as they
are, they fail first (at 30.8 us of the ``gaps`` run). The lost_sample
stream runs at the reset step (``EQ_STEP`` 3), and one lost sample there
changes four words of codeword 1.

Surviving mutants
-----------------

With the extra bench the mutant bars pass with 30 of 30 over all modules
(one proved equivalent, three set aside) and 19 of 20 in control logic (one
equivalent, one set aside). The main bench alone, which is what a release
counts, gives 29 of 30 and 19 of 20. Mutant 29 is caught by the
``syncloss`` run (surge_slow).
Coverage is 100% of lines and of branches with the main bench alone, since
the lock_miss case reaches the ``SEARCH`` arm of the framer's ``VERIFY``
state. These figures are those of run ``full-16b`` at both levels, with the
default draw. The same checks before the test
mode, lock_miss and long ``rst_ring_n`` checks gave 28 of 30, 17 of 20 and
275 of 276 branches. In the ``bench`` check the twelve runs take about 11 s
together.

================================================ ======== ===========================================================
mutant                                           state    reason
================================================ ======== ===========================================================
``occ_dsp`` ``scan_en`` synchronizer stuck at 1  caught   ``ring``: the dsp capture loses its two edges
``occ_fec`` ``scan_en_last`` stuck at 1          caught   ``ring``: the fec gate stays open through the capture
``fbuf1`` port A clock inverted                  caught   extra ``power_up``: port A write off the ``clk_dsp`` edge
``u_ring_rst_in_fec`` synchronizer not reset     caught   ``reset_ring``: ``dec_valid`` one edge late
``u_framer.misses`` next value, bit 0 inverted   survives equivalent, see below
================================================ ======== ===========================================================

With ``fbuf1`` port A on the falling edge of ``clk_dsp``, each write takes
place half a cycle earlier, with the address, data and mask that the
deinterleaver registered on the rising edge before it, so the same word
reaches the same address. The fec side reads a buffer only after its write
pointer has crossed, many cycles after the last write, and a write cut
short by ``rst_dsp_n`` lies in a codeword that is abandoned and written
again whole. The frame buffer contents seen at the decoder port are
therefore the same in RTL simulation, and all twelve runs pass with the
fault. The frame buffer monitor of the extra bench checks the edge itself
and catches the mutant, and the same fault in the other buffers (table
above). In a netlist the fault would put one SRAM clock pin of the dsp tree
on the opposite phase, about 3.76 ns from the domain's mean arrival, which
the sign-off ``clocks`` check (arrivals at ports near the mean) and the
``slack`` check on half-cycle write paths are expected to report. Neither
was run on a netlist with the fault.

Without the reset on its second flop, ``u_ring_rst_in_fec`` asserts the
partner reset in the fec domain one ``clk_fec`` edge later, since the second
flop must first sample the cleared first flop. The release is unchanged.
The partner reset still clears the fec copy and the handshakes, only 10 ns
later, and eleven of the twelve runs pass with the fault. With ``DEC_HOLD``
set and a codeword queued, the fall of ``rst_ring_n`` fixes the ``clk_fec``
edge on which ``dec_valid`` rises (Resets section of the specification), and
the last part of the ``reset_ring`` run sees it one edge late at every
offset. The second flop then samples a flop that the ring reset clears
asynchronously, which is a reset crossing without its synchronizer
structure. The sign-off ``crossings`` check, which requires the listed reset
scheme's structure in the netlist, is expected to report it. It was not run
on a netlist with the fault.

The framer mutant inverts bit 0 of the miss count's next value on every
symbol, not only on entering ``LOCK``. Between two markers the count is
loaded 2,079 times (``FRAME_LEN - 1``), an odd number, so bit 0 is right
again at each marker, which is the only time the count is read. The mutant
is equivalent at the ports, and its proof did not end within the time the
mutant check allows. The lock_miss case catches the narrower fault of a miss
count of 1 entering ``LOCK`` (table above), which needs ``SYNC_LOSS`` 2,
because at 3 a single extra miss still leaves the framer locked.

Diagnostics and the deliberate fault
------------------------------------

``+verbose`` reports every expected codeword as it arrives, and ``+poll``
reports each change of ``STATUS`` during the workload and gaps runs.
``+reset_at_zero`` holds the resets low from time zero instead of giving them
a falling edge. ``tests/faults/drop_codeword.patch`` makes the deinterleaver
drop one codeword start in twenty, the fifth after reset among them, and the
workload run must then miss its figure.

Removing apertures
------------------

The model takes an ``AP_OFF`` mask per sample, and five generated cases carry
removed apertures (ap_off_noise, ap_off_stuck, ap_off_all, ap_off_switch and
ap_off_reset). Their checks are part of these runs:

==================== ==========================================================================================
run                  ``AP_OFF`` checks
==================== ==========================================================================================
``gaps``             ``ap_off_noise`` (aperture 2 removed, its input full-scale random) and ``ap_off_stuck``
                     (aperture 0 removed, its input stuck at 7F80). ``CONTROL`` is written and read back, then
                     ``rst_dsp_n`` is pulsed so that the ring sends it again, and every codeword must equal the
                     model's with the same mask.
``config``           three writes that change only ``AP_OFF`` (1000, 0110, 0000), each read back. Each write's
                     last byte lands 8 samples into a 96-sample gap of ``smp_valid`` low, which the run
                     checks, and every later codeword must equal the model's with the new mask.
``syncloss``         all four removed for 54 windows, then restored (``ap_off_all``). Every codeword matches,
                     ``LOSS_COUNT`` is 1 with ``EVENT`` bit 0 set, and the first codeword whose marker ends
                     after the restore arrives and matches within 23 windows.
``reset_transfer``   six ``rst_ring_n`` pulses 0.3 to 35.3 ns after the request toggle of writes carrying
                     ``AP_OFF``: ``CONTROL`` reads 0x0003 and codewords equal the model's with no aperture
                     removed. Three ``rst_dsp_n`` pulses after the toggle of a 0x0043 write: ``CONTROL`` is
                     kept and the restarted stream matches ``ap_off_noise``.
``ring``             the ``CONTROL`` read mask covers bits 7:4.
==================== ==========================================================================================

The run ``ap_off_latency`` of the extra bench has monitors on both sides of
the transfer. They check that the ring register changes on the edge that
takes the last byte, that the dsp mask follows within 12 ``clk_dsp`` edges,
and that on the edge that takes a new mask the removed apertures load zero,
the others load the port, and ``x_ok`` is correct. Across 48 writes swept over
the ``clk_dsp`` phase the first zero sample came 9 or 10 ``clk_dsp`` edges
after the ``clk_ring`` edge that took the last byte, as the interface states.

A third monitor, bound to the dsp side's ``cfg_sync``, records the
``clk_ring`` edge on which each transfer starts. For every change, the
transfer that carries it must start 1 to 4 ``clk_ring`` edges after the edge
that took the last byte, and the new mask must reach the sample registers
within 5 ``clk_dsp`` edges of that start. The 12 ``clk_dsp`` limit from the
last byte applies where the transfer starts on the next edge. The run ends
with 12 writes behind the whole configuration sent after a ``rst_dsp_n``:
the first of 13 pulses finds the edge on which that resend starts, and each
later write's last byte is taken on that edge or one or two edges later. In
8 of the 12 the resend was still in flight; their transfers started 2 or 3
``clk_ring`` edges after the last byte, and the first zero sample came up to
20 ``clk_dsp`` edges after it. Every mask, in flight or not, reached the
sample registers on the 4th ``clk_dsp`` edge after its transfer started. The
run requires at least 6 such writes. With the limits set to 2 edges and 3
edges in a copy of the monitors, the run failed on both checks.

The planted fault ``tests/faults/no_x_ok_term.patch`` drops the ``x_ok``
term, and the ``syncloss`` run fails on it: codeword 5 of ap_off_all, the
first after the restore at sample 32176, does not match, and only 5 of 9
expected codewords arrive.

Known weaknesses
----------------

These weaknesses bear neither on sign-off nor on the hand-off views. The
README lists those that do.

* The fault ``phase_kept_in_reset`` fails ``reset_transfer`` on codewords
  before its ``rst_dsp_n`` series, so it is not seen to reach the ``STATUS``
  check after ``rst_dsp_n``. The fault ``status_phase_kept_in_reset`` is
  caught by that check alone (Reset mechanisms).
* The bench's ``status_in_first_window`` repeats the first twelve lines of
  ``status_across_reset`` (the read before the pulse, the pulse with its
  read and that read's check), since release 1.2.1 changed only the
  ``rst_dsp_n`` series of ``reset_transfer`` and left the task that the
  ``rst_fec_n`` series calls as it was.
* The configuration resend after a ring reset cannot be seen at the ports.
  Its monitor is bound to ``cfg_sync``, which the flat netlists of the
  mutant check lack, and checks in RTL runs only.
* The frame buffer monitor compares pin edges with the testbench clocks,
  which holds in zero-delay simulation only.
* In Verilator the RTL never leaves a reset held from time zero, while both
  netlists do in the four-state runs (``runs/reset_at_zero.rst``).
* The ``AP_OFF`` latency was simulated at the bench's clock periods only
  (``ap_off_latency``), and its late-synchronizer cases are reasoned.
* The scan simulations do not write ``AP_OFF``, and the four-state runs with
  ``+ap_off`` check only known outputs and read-backs. The effect on the
  codewords is checked in RTL and by equivalence.
* The grade's constraints repeat level ``demod``'s file with the period as a
  variable, since that file carries 7.518 as literals. The own simulations'
  benches repeat their clock helpers and port lists.
* The timing ECO judges its first round of buffers on a second extraction
  and repairs once more. The wires of the second round are read again only
  for SRAM input slews, which a third round mends, and for register clock
  pins at the typical corner, which are only reported. Everything else about
  the second round's buffers is judged at sign-off.
* The RTL assertions of a unit are off for 16 edges of its clock after
  reset and after test mode, so a fault that shows only in those edges
  escapes them.
* The ring node's byte counter has no reset. After power-up it is valid from
  the first idle cycle of ``ring_in_valid``, and the four-state runs start
  with the ring idle.
* A word 0 offered on the edge that registers the partner reset of
  ``rst_dsp_n`` is still transferred on the next edge, so the decoder sees a
  codeword of one word, abandoned and followed by one that begins with
  ``dec_sop`` (``count_at_reset``).
* ``scan_shift`` reaches the RTL assertions through shift and capture, but
  with the assertions of ``weight_update`` switched off it was not seen to
  fire ``held_before_capture`` on the release that lacked the mend. On the
  RTL of 1a1e2ef, whose assertions looked back across scan edges,
  ``test_mode_return`` fails 24 ns after ``test_mode`` falls in round 0,
  with ``shadow_loads_in_own_slot`` of ``weight_update``. The simulation
  stops there, so ``held_before_capture`` is not reached on that RTL
  either.
* Mutant 29 (a bit of the equalizer step's rounding mask stuck at 1)
  changes the step only at an ``EQ_MU`` of 14 or 15, and only the
  surge_slow case, one channel realization, shows it at the ports (see Step
  rounding case).
* The recovery cases cover a fade below 1 LSB, apertures that cancel, a
  restore and a surge, one channel realization each. The equalizer recovers
  from the surge in two frames in the model, and the cases allow six.
* The equalizer's step study has no common laser phase noise case, and why
  fixed and floating point differ on the strong echo (fixed point better at
  step 2, worse at steps 3 to 5) is not analysed (``doc/fixed_point.rst``).
  The study now favours an ``EQ_MU`` of 2 on that channel, and the reset
  value stays 3.
