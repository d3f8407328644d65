#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import math
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import run_channel
from demod_model import (APERTURES, EQ_LEAK, EQ_TAPS, EQ_UPDATE_DELAY, FRAME_LEN, WINDOW_LEN, Config,
                         Demodulator, Formats, Framer, unpack_sample)
from make_vectors import CASES, frame_of

SNR_LEVELS = (13.0, 7.0)
FRAMES = 12
SEED = 101

VARIANTS = [
    ("specification", Formats()),
    ("tap accumulator 14 bits (c = acc >> 4)", Formats(tap_frac=4, tap_acc_width=14)),
    ("tap accumulator 18 bits (c = acc >> 8)", Formats(tap_frac=8, tap_acc_width=18)),
    ("correlator operands 5 bits", Formats(corr_x_shift=3, corr_y_shift=5, corr_width=5)),
    ("correlator operands 7 bits", Formats(corr_x_shift=1, corr_y_shift=3, corr_width=7)),
    ("detector zr 5 bits (soft shift 1)", Formats(det_shift=5, det_width=5, soft_shift=1)),
    ("detector zr 7 bits (soft shift 5)", Formats(det_shift=3, det_width=7, soft_shift=5)),
    ("soft shift 3", Formats(soft_shift=3)),
    ("soft shift 5", Formats(soft_shift=5)),
]


# Same receiver without rounding or saturation, in the units of the fixed-point one.
class FloatDemodulator:
    def __init__(self, config):
        self.config = config
        self.weights = [64.0 + 0j] * APERTURES
        self.window = []
        self.window_clean = True
        self.results = {}
        self.acc = [0j] * EQ_TAPS
        self.acc[EQ_TAPS // 2] = 16384.0 + 0j
        self.earlier = collections.deque([list(self.acc)] * 3, maxlen=3)
        self.line = collections.deque([0j] * EQ_TAPS, maxlen=EQ_TAPS)
        self.line_valid = collections.deque([True] * EQ_TAPS, maxlen=EQ_TAPS)
        self.pending = collections.deque([None] * EQ_UPDATE_DELAY)
        self.history = collections.deque([0j] * 2, maxlen=2)
        self.phase = 0
        self.sums = [0.0, 0.0]
        self.pair = []
        self.framer = Framer(config)
        self.n = 0

    def end_of_window(self, m):
        if self.window_clean:
            self.results[m] = [
                sum((x[k] / 4) * (y / 16).conjugate() for x, y in self.window) for k in range(APERTURES)
            ]
        self.window = []
        self.window_clean = True
        source = self.results.pop(m - 2, None)
        if source is None:
            return
        largest = max(max(abs(c.real), abs(c.imag)) for c in source)
        e = max(0, math.frexp(largest)[1] - 8) if largest > 0 else 0
        mu = 2 ** self.config.est_mu
        self.weights = [w + (c.conjugate() / 2 ** e - w) / mu for w, c in zip(self.weights, source)]

    def step(self, valid, word):
        n = self.n
        x = [complex(*a) for a in unpack_sample(word)] if valid else [0j] * APERTURES
        y = sum(w * v for w, v in zip(self.weights, x)) / 256
        self.window.append((x, y))
        self.window_clean = self.window_clean and bool(valid)

        # the side tap leaks by its accumulator of three cycles earlier, as in the fixed-point receiver
        entry = self.pending.popleft()
        before = self.acc
        if entry is not None:
            leak = [0j if i == EQ_TAPS // 2 else p / 2 ** EQ_LEAK for i, p in enumerate(self.earlier[-1])]
            self.acc = [a + (u - l) / 2 ** self.config.eq_mu for a, u, l in zip(self.acc, entry, leak)]
        self.earlier.appendleft(before)
        self.line.appendleft(y)
        self.line_valid.appendleft(bool(valid))
        z = sum(a / 64 * v for a, v in zip(self.acc, self.line)) / 256
        err = (self.config.eq_radius - abs(z) ** 2) / 64
        g = z * err / 4096
        if n % 2 == self.phase and all(self.line_valid):
            self.pending.append([g * (v / 16).conjugate() for v in self.line])
        else:
            self.pending.append(None)

        zr = z / 16
        d = (zr * self.history[1].conjugate()).real
        self.history.appendleft(zr)
        self.sums[n % 2] += abs(d)
        self.pair.append(d)
        if n % 2 == 1:
            self.framer.step(n // 2, self.pair[self.phase] / 8)
            self.pair = []
        if n % WINDOW_LEN == WINDOW_LEN - 1:
            if self.sums[1] != self.sums[0]:
                self.phase = int(self.sums[1] > self.sums[0])
            self.sums = [0.0, 0.0]
            self.end_of_window(n // WINDOW_LEN)
        self.n += 1

    def run(self, samples):
        for valid, word in samples:
            self.step(valid, word)
        return self.framer.codewords


def measure(job):
    label, formats, snr = job
    params = dataclasses.replace(CASES["workload"], seed=SEED, frames=FRAMES, snr_db=snr)
    channel = run_channel(params)
    if formats is None:
        codewords = FloatDemodulator(Config()).run(channel.samples)
    else:
        codewords = Demodulator(Config(), formats).run(channel.samples)
    bits = 0
    errors = 0
    for codeword in codewords:
        sent = channel.codeword_bits[frame_of(channel, codeword.first_symbol)]
        bits += len(sent)
        errors += sum(int(s < 0) != int(b) for s, b in zip(codeword.symbols, sent))
    return label, snr, len(codewords), errors, bits


def update_statistics():
    channel = run_channel(CASES["workload"])
    demod = Demodulator()
    counts = collections.Counter()
    compute = demod.equalizer.terms

    def counted(entry):
        terms = compute(entry)
        for term in terms:
            counts.update(term)
        return terms

    demod.equalizer.terms = counted
    demod.run(channel.samples)
    total = sum(counts.values())
    print(f"workload case, update terms: {100 * counts[0] / total:.0f}% are 0, "
          f"{100 * counts[-1] / total:.0f}% are -1, "
          f"{100 * (total - counts[0] - counts[-1]) / total:.0f}% other")
    print(f"workload case, final taps: {demod.equalizer.coefficients()}")


# step study

# channel conditions around the workload case
CONDITIONS = {
    "workload": {},
    "no-echo": dict(echo=0j),
    "strong-echo": dict(echo=0.5 * np.exp(0.9j)),
    "narrow-rolloff": dict(rolloff=0.25),
    "deep-scintillation": dict(scint_gain=0.5),
    "fast-scintillation": dict(scint_time=1500.0),
    "phase-drift": dict(scint_phase=1.5),
}


def step_run(job):
    condition, mu, fixed, snr, seed, frames = job
    params = dataclasses.replace(CASES["workload"], seed=seed, frames=frames, snr_db=snr,
                                 **CONDITIONS[condition])
    channel = run_channel(params)
    config = Config(eq_mu=mu) if mu is not None else Config(eq_en=0)
    demod = Demodulator(config) if fixed else FloatDemodulator(config)

    counts = collections.Counter()
    updates = 0
    silent = 0
    if fixed:
        compute = demod.equalizer.terms

        def counted(entry):
            nonlocal updates, silent
            terms = compute(entry)
            updates += 1
            silent += all(term == (0, 0) for term in terms)
            for term in terms:
                counts.update(term)
            return terms

        demod.equalizer.terms = counted

    def taps():
        if fixed:
            return [complex(*c) for c in demod.equalizer.coefficients()]
        return [a / 64 for a in demod.acc]

    trajectory = [taps()]
    for valid, word in channel.samples:
        demod.step(valid, word)
        if demod.n % WINDOW_LEN == 0:
            trajectory.append(taps())
    codewords = demod.framer.codewords

    bits = 0
    errors = 0
    for codeword in codewords:
        sent = channel.codeword_bits[frame_of(channel, codeword.first_symbol)]
        bits += len(sent)
        errors += sum(int(s < 0) != int(b) for s, b in zip(codeword.symbols, sent))
    return dict(condition=condition, mu=mu, fixed=fixed, snr=snr, seed=seed,
                count=len(codewords), errors=errors, bits=bits, zeros=counts[0],
                terms=sum(counts.values()), updates=updates, silent=silent,
                trajectory=trajectory, clipped=channel.clipped)


def step_label(mu, fixed):
    if mu is None:
        return "equalizer off"
    return f"EQ_MU {mu} " + ("fixed" if fixed else "float")


def describe(tap):
    return f"({tap.real:.0f}, {tap.imag:.0f})"


def step_study(args):
    jobs = []
    for condition in args.condition:
        for mu in args.eq_mu:
            for fixed in (True, False):
                jobs += [(condition, mu, fixed, snr, seed, args.frames)
                         for snr in args.snr for seed in args.seeds]
        jobs += [(condition, None, True, snr, seed, args.frames)
                 for snr in args.snr for seed in args.seeds]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(step_run, jobs)

    for condition in args.condition:
        step_report(args, condition, [r for r in results if r["condition"] == condition])


def step_report(args, condition, results):
    overrides = ", ".join(f"{key} {value:g}" if not isinstance(value, complex) else
                          f"{key} {abs(value):g} at {np.angle(value):g} rad"
                          for key, value in CONDITIONS[condition].items()) or "as the workload case"
    clipped = max(r["clipped"] for r in results)
    print(f"condition {condition} ({overrides}), seeds {' '.join(map(str, args.seeds))}, "
          f"{args.frames} frames, per-aperture snr as given, clipped samples at most {100 * clipped:.3f}%")
    print("each cell: codewords delivered (all seeds) / hard-decision bit error rate over them "
          "/ per-seed errors")
    print(f"{'receiver':22s}" + "".join(f"  {format(s, 'g') + ' dB':>32s}" for s in args.snr))
    rows = collections.OrderedDict()
    for r in results:
        rows.setdefault((r["mu"], r["fixed"]), {}).setdefault(r["snr"], []).append(r)
    for (mu, fixed), cells in rows.items():
        line = f"{step_label(mu, fixed):22s}"
        for snr in args.snr:
            runs = cells[snr]
            count = sum(r["count"] for r in runs)
            errors = sum(r["errors"] for r in runs)
            bits = sum(r["bits"] for r in runs)
            rate = f"{errors / bits:.2e}" if bits else "-"
            each = ",".join(str(r["errors"]) for r in runs)
            line += f"  {f'{count} / {rate} / {each}':>32s}"
        print(line)

    print()
    print("fixed point, zero update terms (per component) and updates with every term zero")
    for (mu, fixed), cells in rows.items():
        if not fixed or mu is None:
            continue
        line = f"{step_label(mu, fixed):22s}"
        for snr in args.snr:
            runs = cells[snr]
            terms = sum(r["terms"] for r in runs)
            zeros = sum(r["zeros"] for r in runs)
            silent = sum(r["silent"] for r in runs)
            updates = sum(r["updates"] for r in runs)
            line += f"  {format(snr, 'g') + ' dB':>6s} {100 * zeros / terms:6.2f}% {100 * silent / updates:6.2f}%"
        print(line)

    print()
    if args.trajectory_snr not in args.snr:
        return
    windows = FRAME_LEN * 2 / WINDOW_LEN
    marks = [f for f in (1, 5, 10, 20, 30, 45, 60, 90, 120) if f <= args.frames]
    print(f"taps (side, centre) at the end of frame, first seed, {args.trajectory_snr:g} dB; "
          "noise gain sum |c/256|^2 at the end; largest step of any tap component over the last 10 frames")
    for r in results:
        if r["snr"] != args.trajectory_snr or r["seed"] != args.seeds[0] or r["mu"] is None:
            continue
        trajectory = r["trajectory"]
        print(step_label(r["mu"], r["fixed"]))
        for f in marks:
            taps = trajectory[min(len(trajectory) - 1, round(f * windows))]
            print(f"    frame {f:3d}: " + " ".join(describe(t) for t in taps))
        final = trajectory[-1]
        gain = sum(abs(t / 256) ** 2 for t in final)
        tail = trajectory[-round(10 * windows):]
        spread = max(max(t[i].real for t in tail) - min(t[i].real for t in tail)
                     for i in range(EQ_TAPS))
        spread = max(spread, max(max(t[i].imag for t in tail) - min(t[i].imag for t in tail)
                                 for i in range(EQ_TAPS)))
        peak = max(max(abs(t.real), abs(t.imag)) for taps in trajectory for t in taps)
        print(f"    end: {' '.join(describe(t) for t in final)}, noise gain {gain:.3f}, "
              f"spread over last 10 frames {spread:.0f}, largest component {peak:.0f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eq-mu", type=int, nargs="+",
                        help="run the equalizer step study for these EQ_MU values instead")
    parser.add_argument("--condition", nargs="+", choices=list(CONDITIONS), default=["workload"],
                        help="step study only")
    parser.add_argument("--snr", type=float, nargs="+", default=[13.0, 10.0, 7.0],
                        help="step study only")
    parser.add_argument("--seeds", type=int, nargs="+", default=[SEED], help="step study only")
    parser.add_argument("--frames", type=int, default=30, help="step study only")
    parser.add_argument("--trajectory-snr", type=float, default=10.0, help="step study only")
    parser.add_argument("--jobs", type=int, default=4, help="step study only")
    args = parser.parse_args()
    if args.eq_mu:
        step_study(args)
        return

    jobs = [("floating point", None, snr) for snr in SNR_LEVELS]
    jobs += [(label, formats, snr) for label, formats in VARIANTS for snr in SNR_LEVELS]
    with multiprocessing.Pool(4) as pool:
        results = pool.map(measure, jobs)

    table = collections.OrderedDict()
    for label, snr, count, errors, bits in results:
        table.setdefault(label, {})[snr] = (count, errors, bits)

    header = f"{'format':42s}" + "".join(f"  {'snr ' + format(s, 'g') + ' dB':>22s}" for s in SNR_LEVELS)
    print(f"workload channel, seed {SEED}, {FRAMES} frames, per-aperture snr as given")
    print("each cell: codewords delivered / hard-decision bit error rate over them")
    print(header)
    for label, cells in table.items():
        row = f"{label:42s}"
        for snr in SNR_LEVELS:
            count, errors, bits = cells[snr]
            rate = f"{errors / bits:.2e}" if bits else "-"
            row += f"  {str(count) + ' / ' + rate:>22s}"
        print(row)
    update_statistics()


if __name__ == "__main__":
    main()
