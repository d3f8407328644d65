import dataclasses

import numpy as np

from demod_model import (APERTURES, CODEWORD_LEN, FRAME_LEN, MARKER_LEN,
                         SYNC_MARKER, pack_sample)

PULSE_SPAN = 4
PULSE_CENTRE = 2 * PULSE_SPAN


@dataclasses.dataclass
class ChannelParams:
    seed: int
    frames: int
    lead_symbols: int = 200
    tail_symbols: int = 64
    amplitude: float = 40.0
    gains: tuple = (1.0, 0.8, 0.65, 0.5)
    phases: tuple = (0.4, 2.2, -1.3, 3.0)
    scint_gain: float = 0.2
    scint_phase: float = 0.5
    scint_time: float = 6000.0
    snr_db: float = 8.0
    echo: complex = 0.25 * np.exp(0.9j)
    timing: float = 0.3
    pulse: str = "raised_cosine"
    rolloff: float = 0.5
    corrupt_frames: tuple = ()
    corrupt_bits: int = 8
    gap_rate: float = 0.0
    gap_length: int = 3
    lost: tuple = ()
    steps: tuple = ()


@dataclasses.dataclass
class ChannelOutput:
    samples: list
    codeword_bits: list
    lead_symbols: int
    clipped: float
    peak: int

    def codeword_start(self, frame):
        return self.lead_symbols + frame * FRAME_LEN + MARKER_LEN


def marker_bits():
    return [(SYNC_MARKER >> (MARKER_LEN - 1 - b)) & 1 for b in range(MARKER_LEN)]


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * rolloff * t) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, value)


# Symbol k is centred `timing` sample after sample 2k and flat within half a sample of its centre; the
# change to symbol k + 1 is linear over the sample centred between the two centres.
def trapezoid(symbols, timing):
    if not 0.0 <= timing <= 0.5:
        raise ValueError("trapezoid: the timing offset must lie in 0 to 0.5 sample")
    following = np.concatenate((symbols[1:], symbols[-1:]))
    share = 0.5 - timing
    shaped = np.empty(2 * len(symbols), dtype=complex)
    shaped[0::2] = symbols
    shaped[1::2] = (1.0 - share) * symbols + share * following
    return shaped


def smooth_process(rng, length, time_constant):
    # two cascaded one-pole filters, so the drift has no steps at the window scale
    alpha = 1.0 / time_constant
    white = rng.standard_normal(length + int(4 * time_constant))
    state1 = 0.0
    state2 = 0.0
    out = np.empty_like(white)
    for n, w in enumerate(white):
        state1 += alpha * (w - state1)
        state2 += alpha * (state1 - state2)
        out[n] = state2
    out = out[-length:]
    return (out - out.mean()) / out.std()


def transmit_bits(params, rng):
    codewords = []
    bits = list(rng.integers(0, 2, params.lead_symbols))
    for frame in range(params.frames):
        marker = marker_bits()
        if frame in params.corrupt_frames:
            for position in rng.choice(MARKER_LEN, params.corrupt_bits, replace=False):
                marker[position] ^= 1
        codeword = list(rng.integers(0, 2, CODEWORD_LEN))
        codewords.append(codeword)
        bits += marker + codeword
    bits += list(rng.integers(0, 2, params.tail_symbols))
    return np.array(bits), codewords


def run_channel(params):
    rng = np.random.default_rng(params.seed)
    bits, codewords = transmit_bits(params, rng)

    # dpsk, a bit of 1 turns the carrier by half a turn
    symbols = np.exp(1j * np.pi * np.cumsum(bits))

    # two samples per symbol, raised-cosine pulse with a timing offset, one echo
    length = 2 * len(symbols)
    if params.pulse == "trapezoid":
        shaped = trapezoid(symbols, params.timing)
    else:
        upsampled = np.zeros(length, dtype=complex)
        upsampled[::2] = symbols
        offsets = np.arange(2 * PULSE_CENTRE + 1) - PULSE_CENTRE - params.timing
        pulse = raised_cosine(offsets / 2.0, params.rolloff)
        shaped = np.convolve(upsampled, pulse)[:length]
    delayed = np.concatenate(([0.0], shaped[:-1]))
    signal = shaped + params.echo * delayed

    # amplitude steps scale the signal of every aperture, not the noise
    envelope = np.ones(length)
    for first, count, factor in params.steps:
        envelope[first:first + count] = factor

    # apertures with scintillation and noise
    sigma = params.amplitude / np.sqrt(2.0 * 10 ** (params.snr_db / 10.0))
    received = []
    for k in range(APERTURES):
        log_gain = params.scint_gain * smooth_process(rng, length, params.scint_time)
        drift = params.scint_phase * smooth_process(rng, length, params.scint_time)
        gain = params.amplitude * params.gains[k] * np.exp(log_gain)
        rotation = np.exp(1j * (params.phases[k] + drift))
        noise = sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        received.append(gain * rotation * envelope * signal + noise)

    # 8-bit quantization
    quantized = []
    clipped = 0
    for r in received:
        parts = np.round(np.stack([r.real, r.imag]))
        clipped += int(np.sum((parts > 127) | (parts < -128)))
        quantized.append(np.clip(parts, -128, 127).astype(int))
    peak = max(int(np.max(np.abs(q))) for q in quantized)

    # cycles with smp_valid low keep their data, which the block must ignore
    valid = np.ones(length, dtype=int)
    if params.gap_rate > 0:
        starts = np.flatnonzero(rng.random(length) < params.gap_rate)
        for start in starts:
            valid[start:start + rng.integers(1, params.gap_length + 1)] = 0
    for start, cycles in params.lost:
        valid[start:start + cycles] = 0

    samples = []
    for n in range(length):
        apertures = [(int(quantized[k][0, n]), int(quantized[k][1, n])) for k in range(APERTURES)]
        samples.append((int(valid[n]), pack_sample(apertures)))

    return ChannelOutput(samples, codewords, params.lead_symbols,
                         clipped / (2.0 * APERTURES * length), peak)
