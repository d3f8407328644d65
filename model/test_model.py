import dataclasses
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pytest

from channel import ChannelParams, marker_bits, run_channel
import demod_model
from demod_model import (CODEWORD_LEN, EQ_TAPS, EQ_UPDATE_DELAY, FRAME_LEN, LOCK, SEARCH,
                         VERIFY, WINDOW_LEN, Config, Demodulator, Equalizer, Estimator, Framer, asr,
                         pack_codeword, pack_sample, rnd, rnz, sat, unpack_sample)
from make_vectors import (APERTURE_CASES, CASES, CONFIGS, LEAD_SYMBOLS, RECOVERY, SURGE_END, SURGE_START,
                          bit_errors, frame_of, recovery_frame, replace_aperture, switch_at, sync_cfg)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# operators

def test_asr_floors():
    assert asr(7, 2) == 1
    assert asr(-1, 4) == -1
    assert asr(-8, 2) == -2
    assert asr(-9, 2) == -3
    assert asr(5, 0) == 5
    assert asr(-(1 << 20), 20) == -1


def test_rnd_half_up():
    assert rnd(5, 0) == 5
    assert rnd(-5, 0) == -5
    assert rnd(2, 2) == 1
    assert rnd(1, 2) == 0
    assert rnd(-2, 2) == 0
    assert rnd(-3, 2) == -1
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -1
    assert rnd(127, 2) == 32
    assert rnd(-128, 2) == -32
    assert rnd(-4, 3) == 0
    assert rnd(-5, 3) == -1


def test_sat_limits():
    assert sat(511, 10) == 511
    assert sat(512, 10) == 511
    assert sat(-512, 10) == -512
    assert sat(-513, 10) == -512
    assert sat(32, 6) == 31
    assert sat(-33, 6) == -32
    assert sat(8, 4) == 7
    assert sat(-9, 4) == -8
    assert sat(32767 + 1, 16) == 32767
    assert sat(-32768 - 1, 16) == -32768


def test_sample_word_layout():
    apertures = [(-128, 127), (1, -1), (0x12, 0x34), (-2, 0)]
    word = pack_sample(apertures)
    assert word & 0xFFFF == 0x807F
    assert (word >> 16) & 0xFFFF == 0x01FF
    assert (word >> 32) & 0xFFFF == 0x1234
    assert (word >> 48) & 0xFFFF == 0xFE00
    assert unpack_sample(word) == apertures


# equalizer length

def test_equalizer_accepts_two_taps_only():
    assert Equalizer(Config(), taps=2).taps == 2
    assert Demodulator(taps=2).equalizer.taps == 2
    for taps in (1, 3, 4, 5):
        with pytest.raises(ValueError):
            Equalizer(Config(), taps=taps)
        with pytest.raises(ValueError):
            Demodulator(taps=taps)


# equalizer update delay

class ImpulseEqualizer(Equalizer):
    def __init__(self, config, impulse_at):
        super().__init__(config)
        self.impulse_at = impulse_at
        self.count = 0

    # an update product of (512, -512) is a term of (64, -64) at the reset step of 3
    def updates(self, z):
        value = (512, -512) if self.count == self.impulse_at else (0, 0)
        self.count += 1
        return [value] * self.taps, False


def test_equalizer_update_takes_ten_samples():
    equalizer = ImpulseEqualizer(Config(), impulse_at=5)
    initial = list(equalizer.acc)
    seen = []
    for n in range(30):
        equalizer.step((100, 0))
        seen.append(list(equalizer.acc))
    first_change = next(n for n, acc in enumerate(seen) if acc != initial)
    assert first_change == 5 + EQ_UPDATE_DELAY
    assert seen[first_change][0] == (64, -64)
    assert seen[first_change][1] == (16384 + 64, -64)
    assert seen[-1] == seen[first_change]


def test_equalizer_update_reaches_filter_at_sample_plus_ten():
    reference = ImpulseEqualizer(Config(), impulse_at=-1)
    probe = ImpulseEqualizer(Config(), impulse_at=5)
    outputs = []
    for n in range(20):
        outputs.append((reference.step((200, 50)), probe.step((200, 50))))
    differing = [n for n, (a, b) in enumerate(outputs) if a != b]
    assert differing[0] == 15


# equalizer adaptation on the detector's sample

def reversal_stream(rng, symbols, amplitude=128):
    # clean channel, symbol centres on even samples and the mean of the
    # neighbours between them
    stream = []
    level = amplitude
    for _ in range(symbols):
        following = -level if rng.random() < 0.75 else level
        stream += [(level, 0), ((level + following) // 2, 0)]
        level = following
    return stream


class EverySampleEqualizer(Equalizer):
    def step(self, y, valid=True, selected=True):
        return super().step(y, valid, True)


def adapt_on_reversals(every_sample):
    demod = Demodulator(Config(eq_mu=2))
    if every_sample:
        demod.equalizer = EverySampleEqualizer(demod.config)
    demod.equalizer.acc[0] = (0, 2048)
    stream = reversal_stream(random.Random(7), 20000)
    power = []
    for n, y in enumerate(stream):
        selected = n % 2 == demod.detector.phase
        z = demod.equalize(n, y)
        if selected and n >= len(stream) - 4000:
            power.append(z[0] ** 2 + z[1] ** 2)
    taps = [(i * i + q * q) / 256 ** 2 for i, q in demod.equalizer.coefficients()]
    return demod, taps, sum(power) / len(power) / demod.config.eq_radius


def test_equalizer_adapts_on_detector_sample_only():
    demod, taps, power = adapt_on_reversals(every_sample=False)
    assert demod.detector.phase_history[1:] == [1] * (len(demod.detector.phase_history) - 1)
    assert taps[0] < 0.03
    assert 0.97 < taps[1] < 1.03
    assert sum(taps) < 1.05
    assert 0.97 < power < 1.05


def test_equalizer_on_every_sample_drifts():
    _, taps, _ = adapt_on_reversals(every_sample=True)
    assert taps[0] > 0.5
    assert sum(taps) > 1.5


def test_equalizer_update_follows_phase():
    # sample n takes an update only when n mod 2 equals the phase in force
    demod = Demodulator(Config(eq_mu=0))
    stream = reversal_stream(random.Random(8), 3 * WINDOW_LEN // 2, amplitude=100)
    taken = 0
    for n, y in enumerate(stream):
        selected = n % 2 == demod.detector.phase
        demod.equalize(n, y)
        update = demod.equalizer.pending[-1]
        if not selected:
            assert update is None
        elif any(product != (0, 0) for product in update[0]):
            taken += 1
    assert demod.detector.phase_history == [0, 1, 1, 1]
    assert taken > 100


# lost samples

def test_invalid_sample_stops_tap_updates():
    lost = 10
    equalizer = Equalizer(Config())
    for n in range(20):
        equalizer.step((200, 50), valid=n != lost)
        update = equalizer.pending[-1]
        if lost <= n < lost + EQ_TAPS:
            assert update is None
        elif n >= 1:
            assert all(product != (0, 0) for product in update[0])


def test_invalid_sample_discards_estimator_window():
    channel = run_channel(CASES["workload"])
    samples = list(channel.samples)
    lost = 3 * WINDOW_LEN + 100
    samples[lost] = (0, samples[lost][1])
    demod = Demodulator()
    reference = Demodulator()
    for (valid, word), (_, clean_word) in zip(samples[:8 * WINDOW_LEN], channel.samples):
        demod.step(valid, word)
        reference.step(1, clean_word)
    history = demod.estimator.weight_history
    clean = reference.estimator.weight_history
    assert history[:6] == clean[:6]
    assert clean[6] != clean[5]
    assert history[6] == history[5]
    assert history[7] != history[6]


def test_lost_sample_case_stays_locked():
    params = CASES["lost_sample"]
    channel = run_channel(params)
    demod = Demodulator()
    codewords = demod.run(channel.samples)
    lost = [n for n, (valid, _) in enumerate(channel.samples) if not valid]
    assert len(lost) == sum(cycles for _, cycles in params.lost)
    assert {n % 2 for n, cycles in params.lost if cycles == 1} == {0, 1}
    assert demod.framer.loss_count == 0
    assert [frame_of(channel, c.first_symbol) for c in codewords] == list(range(2, params.frames))
    spans = [(2 * c.first_symbol, 2 * (c.first_symbol + CODEWORD_LEN)) for c in codewords[1:]]
    for n in lost:
        assert any(first <= n < last for first, last in spans)


def test_equalizer_accumulator_saturates():
    equalizer = Equalizer(Config())
    equalizer.acc = [(32760, -32760)] * equalizer.taps
    equalizer.accumulate(([(800, -800)] * equalizer.taps, False))
    assert equalizer.acc[0] == (32767, -32768)


# deinterleaver

def test_deinterleaver_packing():
    symbols = [((q * 7) % 16) - 8 for q in range(CODEWORD_LEN)]
    words = pack_codeword(symbols)
    assert len(words) == 256
    for address in (0, 1, 100, 255):
        for p in range(8):
            nibble = (words[address] >> (4 * p)) & 0xF
            value = nibble - 16 if nibble >= 8 else nibble
            assert value == symbols[address + 256 * p]
    assert pack_codeword([-1] * CODEWORD_LEN)[17] == 0xFFFFFFFF
    assert pack_codeword([7] + [0] * (CODEWORD_LEN - 1))[0] == 0x00000007
    assert pack_codeword([0] * 256 + [-8] + [0] * (CODEWORD_LEN - 257))[0] == 0x00000080


# framer

def soft_of(bits):
    return [-5 if bit else 5 for bit in bits]


def frame_stream(rng, frames, corrupt=()):
    stream = soft_of(rng.getrandbits(1) for _ in range(500))
    payloads = []
    for frame in range(frames):
        marker = marker_bits()
        for position in corrupt[frame] if frame < len(corrupt) else ():
            marker[position] ^= 1
        payload = [rng.getrandbits(1) for _ in range(CODEWORD_LEN)]
        payloads.append(payload)
        stream += soft_of(marker) + soft_of(payload)
    return stream, payloads


def run_framer(stream, config=None):
    framer = Framer(config or Config())
    for symbol, soft in enumerate(stream):
        framer.step(symbol, soft)
    return framer


def test_framer_search_verify_lock():
    stream, payloads = frame_stream(random.Random(1), 4)
    framer = run_framer(stream)
    first_end = 500 + 31
    assert framer.transitions == [(first_end, VERIFY), (first_end + FRAME_LEN, LOCK)]
    assert len(framer.codewords) == 3
    for index, codeword in enumerate(framer.codewords):
        assert codeword.first_symbol == first_end + FRAME_LEN * (index + 1) + 1
        assert [int(s < 0) for s in codeword.symbols] == payloads[index + 1]


def test_framer_threshold():
    three = [[0, 5, 9]] + [[]] * 3
    stream, _ = frame_stream(random.Random(2), 4, corrupt=three)
    assert run_framer(stream).transitions[0] == (531, VERIFY)

    four = [[0, 5, 9, 30]] + [[]] * 3
    stream, _ = frame_stream(random.Random(2), 4, corrupt=four)
    assert run_framer(stream).transitions[0] == (531 + FRAME_LEN, VERIFY)


def test_framer_verify_miss_returns_to_search():
    corrupt = [[], list(range(8)), [], []]
    stream, _ = frame_stream(random.Random(3), 4, corrupt=corrupt)
    framer = run_framer(stream)
    assert framer.transitions[:3] == [(531, VERIFY), (531 + FRAME_LEN, SEARCH),
                                      (531 + 2 * FRAME_LEN, VERIFY)]
    assert framer.transitions[3] == (531 + 3 * FRAME_LEN, LOCK)


def test_framer_flywheel_and_loss():
    corrupt = [[], [], list(range(8)), list(range(8)), list(range(8)), [], [], []]
    stream, payloads = frame_stream(random.Random(4), 8, corrupt=corrupt)
    framer = run_framer(stream)
    delivered = [(c.first_symbol - 500 - 32) // FRAME_LEN for c in framer.codewords]
    assert delivered == [1, 2, 3, 6, 7]
    assert framer.loss_count == 1
    assert (531 + 4 * FRAME_LEN, SEARCH) in framer.transitions
    for codeword in framer.codewords:
        frame = (codeword.first_symbol - 500 - 32) // FRAME_LEN
        assert [int(s < 0) for s in codeword.symbols] == payloads[frame]


def test_framer_sync_loss_zero_acts_as_one():
    corrupt = [[], [], list(range(8)), [], []]
    stream, _ = frame_stream(random.Random(5), 5, corrupt=corrupt)
    framer = run_framer(stream, Config(sync_loss=0))
    assert framer.loss_count == 1
    assert [(c.first_symbol - 532) // FRAME_LEN for c in framer.codewords] == [1, 4]


def test_soft_zero_is_hard_zero():
    framer = Framer(Config())
    for symbol, bit in enumerate(marker_bits()):
        framer.step(symbol, -1 if bit else 0)
    assert framer.state == VERIFY


# estimator window timing

def test_weights_hold_until_window_three():
    channel = run_channel(CASES["workload"])
    demod = Demodulator()
    for valid, word in channel.samples[:5 * 256]:
        demod.step(valid, word)
    history = demod.estimator.weight_history
    assert history[0] == history[1] == history[2] == [(64, 0)] * 4
    assert history[3] != history[2]


def test_estimator_disabled_keeps_weights():
    channel = run_channel(CASES["gaps"])
    demod = Demodulator(Config(est_en=0))
    for valid, word in channel.samples[:6 * 256]:
        demod.step(valid, word)
    assert all(w == [(64, 0)] * 4 for w in demod.estimator.weight_history)


# whole receiver on the workload

@pytest.fixture(scope="module")
def workload():
    channel = run_channel(CASES["workload"])
    demod = Demodulator()
    codewords = demod.run(channel.samples)
    return channel, demod, codewords


def test_workload_locks_by_third_frame(workload):
    channel, demod, codewords = workload
    assert len(codewords) >= 8
    assert frame_of(channel, codewords[0].first_symbol) <= 2
    assert demod.framer.loss_count == 0
    spacing = [b.first_symbol - a.first_symbol for a, b in zip(codewords, codewords[1:])]
    assert set(spacing) == {FRAME_LEN}


def test_workload_hard_decisions_equal_sent_bits(workload):
    channel, _, codewords = workload
    for codeword in codewords:
        sent = channel.codeword_bits[frame_of(channel, codeword.first_symbol)]
        assert [int(s < 0) for s in codeword.symbols] == [int(b) for b in sent]


@pytest.fixture(scope="module")
def lost_sample():
    channel = run_channel(CASES["lost_sample"])
    demod = Demodulator()
    codewords = demod.run(channel.samples)
    return channel, demod, codewords


def run_configured(name):
    channel = run_channel(CASES[name])
    demod = Demodulator(CONFIGS[name])
    codewords = demod.run(channel.samples)
    return channel, demod, codewords


@pytest.fixture(scope="module")
def lock_miss():
    return run_configured("lock_miss")


@pytest.fixture(scope="module")
def surge_slow():
    return run_configured("surge_slow")


# one miss right after VERIFY, with SYNC_LOSS 2, keeps the lock only if the
# miss count starts from 0 in LOCK
def test_lock_miss_reaches_every_framer_branch(lock_miss):
    _, demod, codewords = lock_miss
    states = [state for _, state in demod.framer.transitions]
    assert states == [VERIFY, SEARCH, VERIFY, LOCK]
    assert demod.framer.loss_count == 0
    assert len(codewords) == 5


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("name", ["workload", "lost_sample", "lock_miss", "surge_slow"])
def test_vectors_match_model(name, request):
    channel, _, codewords = request.getfixturevalue(name)
    folder = os.path.join(ROOT, "tests", "cases", name)
    meta = [int(line, 16) for line in read_hex(os.path.join(folder, "meta.hex"))]
    words = [int(line, 16) for line in read_hex(os.path.join(folder, "codewords.hex"))]
    lines = read_hex(os.path.join(folder, "samples.hex"))
    assert meta[0] == len(lines) == len(channel.samples)
    assert meta[1] == len(codewords)
    assert meta[2] == frame_of(channel, codewords[0].first_symbol)
    assert meta[4] == CASES[name].frames
    assert meta[5] == (sync_cfg(CONFIGS[name]) if name in CONFIGS else 0)
    step = CONFIGS[name].eq_mu if name in CONFIGS else Config().eq_mu
    assert meta[6:] == ([0, 0, 0, step] if step != Config().eq_mu else [])
    assert all(len(line) == 17 for line in lines)
    for n in (1000, *(start for start, _ in CASES[name].lost)):
        assert int(lines[n], 16) == (channel.samples[n][0] << 64) | channel.samples[n][1]
    expected = []
    for codeword in codewords:
        expected += pack_codeword(codeword.symbols)
    assert words == expected


# At EQ_MU 14 the centre tap's Q product reaches 4,096 to 8,191 in magnitude,
# where its step still rounds to +-1. A step of 0 there must change the
# delivered codewords, or the case cannot tell the two apart.
def test_surge_slow_centre_step_rounding(surge_slow, monkeypatch):
    channel, _, codewords = surge_slow
    shift = CONFIGS["surge_slow"].eq_mu
    rounding = demod_model.crnz
    products = []

    def truncated(a, bits):
        result = rounding(a, bits)
        if bits != shift:
            return result
        products.append(a)
        if (len(products) - 1) % EQ_TAPS == EQ_TAPS // 2 and (4096 <= a[1] < 8192 or -8192 <= a[1] < -4096):
            return (result[0], 0)
        return result

    monkeypatch.setattr(demod_model, "crnz", truncated)
    changed = Demodulator(CONFIGS["surge_slow"]).run(channel.samples)
    centre = products[EQ_TAPS // 2::EQ_TAPS]
    assert any(4096 <= abs(q) < 8192 for _, q in centre)
    assert all(rounding((0, q), shift)[1] != 0 for _, q in centre if 4096 <= abs(q) < 8192)
    assert [c.symbols for c in changed] != [c.symbols for c in codewords]


# aperture removal

def with_aperture(samples, k, value):
    result = []
    for valid, word in samples:
        fields = unpack_sample(word)
        fields[k] = value(len(result))
        result.append((valid, pack_sample(fields)))
    return result


def test_removed_aperture_input_is_ignored():
    rng = random.Random(5)
    samples = run_channel(CASES["workload"]).samples[:8 * FRAME_LEN]
    inputs = [
        with_aperture(samples, 2, lambda n: (rng.randint(-128, 127), rng.randint(-128, 127))),
        with_aperture(samples, 2, lambda n: (127, -128)),
        with_aperture(samples, 2, lambda n: (0, 0)),
    ]
    runs = []
    for stream in inputs:
        demod = Demodulator(Config(ap_off=0b0100))
        codewords = demod.run(stream)
        runs.append((demod.trace["y"], [c.symbols for c in codewords]))
    assert runs[0] == runs[1] == runs[2]
    assert runs[0][1]
    unmasked = []
    for stream in inputs[:2]:
        demod = Demodulator()
        demod.run(stream[:2 * WINDOW_LEN])
        unmasked.append(demod.trace["y"])
    assert unmasked[0] != unmasked[1]


def weights_with(segments, windows):
    samples = run_channel(CASES["workload"]).samples[:windows * WINDOW_LEN]
    demod = Demodulator()
    demod.run(samples, segments)
    return demod.estimator.weight_history


def test_removed_aperture_weight_decays():
    history = weights_with(((0, 0), (8 * WINDOW_LEN, 0b1000)), 40)
    before = max(abs(history[8][3][0]), abs(history[8][3][1]))
    after = max(abs(history[40][3][0]), abs(history[40][3][1]))
    assert before > 16
    assert after <= 1
    assert all(max(abs(w[0]), abs(w[1])) > 16 for w in history[40][:3])


def test_restored_aperture_weight_recovers():
    reference = weights_with(None, 40)
    history = weights_with(((0, 0), (8 * WINDOW_LEN, 0b1000), (30 * WINDOW_LEN, 0)), 40)

    def size(w):
        return max(abs(w[0]), abs(w[1]))

    assert size(reference[30][3]) > 64
    assert size(history[30][3]) <= 1
    assert size(history[32][3]) <= 1
    assert all(size(h[3]) >= 3 * size(r[3]) // 4 for h, r in zip(history[36:], reference[36:]))


def test_all_removed_holds_weights():
    first, last = 8 * WINDOW_LEN + 100, 24 * WINDOW_LEN + 100
    history = weights_with(((0, 0), (first, 0b1111), (last, 0)), 32)
    # window 8 was clean up to the removal and its result is discarded, window 7's lands at the end of window 9
    assert history[10] != history[9]
    assert all(h == history[10] for h in history[10:27])
    assert history[28] != history[27]


def test_all_removed_is_an_invalid_sample():
    samples = run_channel(CASES["workload"]).samples[:3 * FRAME_LEN]
    removed = Demodulator()
    removed.run(samples, ((0, 0), (1000, 0b1111), (1300, 0)))
    lost = Demodulator()
    lost.run([(0 if 1000 <= n < 1300 else valid, word) for n, (valid, word) in enumerate(samples)])
    assert removed.trace == lost.trace
    assert removed.estimator.weight_history == lost.estimator.weight_history


# an x_ok that ignores AP_OFF lets windows of all-zero samples count; their
# correlations are all 0 and give no update, so the weights hold and the
# receiver recovers after the restore as with the invalid rule
def test_all_removed_without_invalid_holds_weights(monkeypatch):
    channel = run_channel(CASES["ap_off_all"])
    segments = APERTURE_CASES["ap_off_all"].segments
    restore = segments[-1][0]

    real = demod_model.sample_in
    monkeypatch.setattr(demod_model, "sample_in", lambda valid, word, ap_off=0: (real(valid, word, ap_off)[0], bool(valid)))
    loose = Demodulator()
    codewords = loose.run(channel.samples, segments)
    assert any(2 * c.marker_end + 1 > restore for c in codewords)
    assert all(w not in ((0, 0), (-1, 0), (0, -1), (-1, -1)) for w in loose.estimator.weights)


def test_rnz_keeps_sign_of_small_values():
    assert [rnz(v, 4) for v in (-9, -8, -1, 0, 1, 7, 8, 24)] == [-1, -1, -1, 0, 1, 1, 1, 2]
    assert rnz(5, 0) == 5


def test_normalize_scales_small_results_up():
    estimator = Estimator(Config())
    targets, e = estimator.normalize([(3, -2), (0, 1), (0, 0), (-1, 0)])
    assert e == -6
    assert targets == [(192, 128), (0, -64), (0, 0), (-64, 0)]
    assert estimator.normalize([(0, 0)] * 4) == (None, 0)


def test_zero_correlation_window_keeps_weights():
    estimator = Estimator(Config())
    for m in range(4):
        for _ in range(WINDOW_LEN):
            estimator.write([(0, 0)] * 4, (0, 0))
        estimator.end_of_window(m)
    assert all(h == [(64, 0)] * 4 for h in estimator.weight_history)


def test_mask_change_inside_gap_is_free():
    channel = run_channel(CASES["ap_off_switch"])
    segments = list(APERTURE_CASES["ap_off_switch"].segments)
    reference = [c.symbols for c in Demodulator().run(channel.samples, segments)]
    start = switch_at(3, 400) - 48
    for first, differs in ((start, False), (start + 95, False), (start - 4, True)):
        moved = list(segments)
        moved[1] = (first, moved[1][1])
        codewords = [c.symbols for c in Demodulator().run(channel.samples, moved)]
        assert (codewords != reference) == differs


@pytest.mark.parametrize("name", sorted(APERTURE_CASES))
def test_aperture_vectors_match_model(name):
    params = CASES[name]
    apertures = APERTURE_CASES[name]
    channel = run_channel(params)
    samples = channel.samples
    if apertures.replaced >= 0:
        samples = replace_aperture(samples, apertures, params.seed)
    demod = Demodulator()
    codewords = demod.run(samples, apertures.segments)
    folder = os.path.join(ROOT, "tests", "cases", name)
    meta = [int(line, 16) for line in read_hex(os.path.join(folder, "meta.hex"))]
    segments = [int(line, 16) for line in read_hex(os.path.join(folder, "segments.hex"))]
    markers = [int(line, 16) for line in read_hex(os.path.join(folder, "markers.hex"))]
    words = [int(line, 16) for line in read_hex(os.path.join(folder, "codewords.hex"))]
    lines = read_hex(os.path.join(folder, "samples.hex"))
    assert meta[:2] == [len(samples), len(codewords)]
    assert meta[6:8] == [apertures.control, demod.framer.loss_count]
    assert meta[8:] == ([recovery_frame(name)] if name in RECOVERY else [])
    assert segments == [len(apertures.segments)] + [v for segment in apertures.segments for v in segment]
    assert markers == [2 * c.marker_end + 1 for c in codewords]
    assert [int(line, 16) for line in lines[::997]] == [(v << 64) | w for v, w in samples[::997]]
    expected = []
    for codeword in codewords:
        expected += pack_codeword(codeword.symbols)
    assert words == expected
    for first, _ in apertures.segments[1:]:
        assert samples[first][0] == 0
    if apertures.control:
        assert (apertures.control >> 4) == apertures.segments[0][1]
        assert all(valid == 0 for valid, _ in samples[:64])


# every frame from the case's clean frame on arrives without a bit error
@pytest.mark.parametrize("name", sorted(RECOVERY))
def test_recovery_cases_deliver_clean_frames(name):
    params = CASES[name]
    channel = run_channel(params)
    apertures = APERTURE_CASES[name]
    codewords = Demodulator().run(channel.samples, apertures.segments)
    errors = {frame_of(channel, c.first_symbol): bit_errors(channel, c) for c in codewords}
    wanted = range(recovery_frame(name), params.frames)
    assert [errors.get(frame) for frame in wanted] == [0] * len(wanted)


def tap_history(params, taps):
    channel = run_channel(params)
    demod = Demodulator(taps=taps)
    history = []
    for n, (valid, word) in enumerate(channel.samples):
        demod.step(valid, word)
        if n % (2 * FRAME_LEN) == 0:
            history.append(list(demod.equalizer.acc))
    errors = {frame_of(channel, c.first_symbol): bit_errors(channel, c) for c in demod.framer.codewords}
    return history, errors


def largest_side_tap(history, taps):
    return max(max(abs(a[0]), abs(a[1])) for acc in history for i, a in enumerate(acc) if i != taps // 2)


# On a clean channel small products of noise must not move the taps: the side tap stays within an eighth
# of unity for the whole case, and every frame after the first arrives without a bit error
def test_clean_channel_keeps_side_tap_small():
    params = CASES["clean"]
    history, errors = tap_history(params, 2)
    assert largest_side_tap(history, 2) < 2048
    assert [errors.get(frame) for frame in range(1, params.frames)] == [0] * (params.frames - 1)


# the side tap's leak holds it within a quarter of unity on these channels
@pytest.mark.parametrize("name", ["clean_a", "clean_b"])
def test_two_taps_stay_bounded_on_clean_channels(name):
    params = CASES[name]
    history, errors = tap_history(params, 2)
    assert largest_side_tap(history, 2) < 4096
    assert [errors.get(frame) for frame in range(1, params.frames)] == [0] * (params.frames - 1)


# The same channels for 1,300 frames (41 ms) with other noise. Without the leak the update's rounding
# walks the side tap: on clean_b's channel with seed 7 to 13,752, with bit errors from frame 832 on,
# and on clean_a's with seed 2 to 8,638
@pytest.mark.parametrize("name, seed", [("clean_b", 7), ("clean_a", 2)])
def test_two_taps_stay_bounded_on_long_clean_channels(name, seed):
    params = dataclasses.replace(CASES[name], seed=seed, frames=1300)
    history, errors = tap_history(params, 2)
    assert largest_side_tap(history, 2) < 4096
    assert [errors.get(frame) for frame in range(1, params.frames)] == [0] * (params.frames - 1)


# weak link through a clipped surge

def surge_frames():
    return [(sample // 2 - LEAD_SYMBOLS) // FRAME_LEN for sample in (SURGE_START, SURGE_END)]


# the clipped surge pulls the centre tap down to about a sixth of its level, and it takes up to two frames
# after the surge to climb back, so those frames and the surge's own may carry bit errors
@pytest.mark.parametrize("seed", [81, 82, 83, 84, 85])
def test_weak_link_keeps_lock_through_clipped_surge(seed):
    params = ChannelParams(seed=seed, frames=30, amplitude=11.0, gains=(1.0, 1.0, 1.0, 1.0),
                           phases=(0.0, 0.3, 0.6, 0.9), scint_gain=0.0, scint_phase=0.0, snr_db=30.0, echo=0.0,
                           timing=0.1067, pulse="trapezoid",
                           steps=((SURGE_START, SURGE_END - SURGE_START, 250.0 / 11.0),))
    channel = run_channel(params)
    demod = Demodulator()
    codewords = demod.run(channel.samples)
    assert channel.clipped > 0

    states = [state for _, state in demod.framer.transitions]
    assert LOCK in states
    assert SEARCH not in states[states.index(LOCK):]
    assert demod.framer.loss_count == 0

    frames = [frame_of(channel, c.first_symbol) for c in codewords]
    assert frames[0] <= 2
    assert frames == list(range(frames[0], params.frames))

    first, last = surge_frames()
    errors = {frame_of(channel, c.first_symbol): bit_errors(channel, c) for c in codewords}
    kept = [frame for frame in frames if frame < first or frame > last + 2]
    assert [errors[frame] for frame in kept] == [0] * len(kept)
