#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import ChannelParams, run_channel
from demod_model import FRAME_LEN, MARKER_LEN, Demodulator, pack_codeword

LEAD_SYMBOLS = 200


def codeword_sample(frame, symbol):
    return 2 * (LEAD_SYMBOLS + frame * FRAME_LEN + MARKER_LEN + symbol)


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# Every case runs the register reset values. Amplitude is the symbol amplitude
# of aperture 0 in LSB before scintillation, snr_db the symbol energy over
# noise of one aperture at that amplitude, and the echo sits one sample late.
CASES = {
    "workload": ChannelParams(
        seed=11,
        frames=12,
        amplitude=40.0,
        gains=(1.0, 0.8, 0.65, 0.5),
        phases=(0.4, 2.2, -1.3, 3.0),
        scint_gain=0.2,
        scint_phase=0.5,
        scint_time=6000.0,
        snr_db=13.0,
        timing=0.3,
    ),
    # markers of frames 4, 5 and 6 carry 8 wrong bits, so the framer flies over
    # two of them and drops to SEARCH at the third
    "syncloss": ChannelParams(
        seed=22,
        frames=12,
        amplitude=40.0,
        gains=(0.9, 1.0, 0.6, 0.55),
        phases=(-2.0, 0.7, 1.9, -0.5),
        scint_gain=0.2,
        scint_phase=0.5,
        scint_time=6000.0,
        snr_db=13.0,
        timing=0.3,
        corrupt_frames=(4, 5, 6),
        corrupt_bits=8,
    ),
    # gaps of one to three cycles start at a rate of one in 400 cycles; the
    # larger amplitude drives the strongest aperture into the rounding limits
    "gaps": ChannelParams(
        seed=13,
        frames=6,
        amplitude=60.0,
        gains=(1.0, 0.7, 0.7, 0.45),
        phases=(1.1, -2.6, 0.2, 2.4),
        scint_gain=0.2,
        scint_phase=0.5,
        scint_time=6000.0,
        snr_db=13.0,
        timing=0.3,
        gap_rate=1.0 / 400.0,
        gap_length=3,
    ),
    # single lost cycles inside the codewords of frames 3 to 5, on even and odd
    # samples, and a gap of 24 cycles in frame 6, all after lock
    "lost_sample": ChannelParams(
        seed=31,
        frames=8,
        lead_symbols=LEAD_SYMBOLS,
        amplitude=40.0,
        gains=(0.9, 1.0, 0.7, 0.5),
        phases=(2.5, -0.6, 1.2, -2.1),
        scint_gain=0.2,
        scint_phase=0.5,
        scint_time=6000.0,
        snr_db=13.0,
        timing=0.3,
        lost=(
            (codeword_sample(3, 700), 1),
            (codeword_sample(4, 1101) + 1, 1),
            (codeword_sample(5, 300), 1),
            (codeword_sample(5, 1700) + 1, 1),
            (codeword_sample(6, 1000), 24),
        ),
    ),
}


def frame_of(channel, first_symbol):
    return round((first_symbol - channel.codeword_start(0)) / FRAME_LEN)


def bit_errors(channel, codeword):
    sent = channel.codeword_bits[frame_of(channel, codeword.first_symbol)]
    return sum(int(soft < 0) != int(bit) for soft, bit in zip(codeword.symbols, sent))


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def make_case(name, params):
    channel = run_channel(params)
    demod = Demodulator()
    codewords = demod.run(channel.samples)
    if not codewords:
        raise SystemExit(f"{name}: no codeword delivered")

    first = codewords[0]
    meta = [
        len(channel.samples),
        len(codewords),
        frame_of(channel, first.first_symbol),
        2 * first.marker_end + 1,
        params.frames,
        0,
    ]

    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "samples.hex"),
                [(valid << 64) | word for valid, word in channel.samples], 17)
    words = []
    for codeword in codewords:
        words += pack_codeword(codeword.symbols)
    write_lines(os.path.join(folder, "codewords.hex"), words, 8)
    write_lines(os.path.join(folder, "meta.hex"), meta, 8)

    frames = [frame_of(channel, c.first_symbol) for c in codewords]
    errors = [bit_errors(channel, c) for c in codewords]
    invalid = sum(1 for valid, _ in channel.samples if not valid)
    print(f"{name}: {meta[0]} sample lines ({invalid} invalid), {meta[1]} codewords "
          f"(frames {frames}), first marker end n = {meta[3]}, {meta[4]} frames sent, "
          f"sync losses {demod.framer.loss_count}, peak |sample| {channel.peak}, "
          f"clipped {100 * channel.clipped:.3f}%, bit errors {errors}")
    print(f"  wrote {os.path.relpath(folder, ROOT)}/samples.hex, codewords.hex ({len(words)} words), meta.hex")
    return errors


def main():
    errors = make_case("workload", CASES["workload"])
    if any(errors):
        raise SystemExit("workload: delivered hard decisions differ from the sent codewords")
    for name in ("syncloss", "gaps", "lost_sample"):
        make_case(name, CASES[name])


if __name__ == "__main__":
    main()
