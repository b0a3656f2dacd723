"""Error of m(d) against the true magnitude, and its cost on the workload channels."""

import argparse
import math
import os
import random
import sys
import time

# the bin products are small, and a BLAS thread for every core only adds load
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chest_model as model
import generate_cases as cases

PEAK = math.sqrt(5) / 2
WORKLOAD_SEED = 101


def approximate(part_i, part_q):
    large = np.maximum(np.abs(part_i), np.abs(part_q))
    small = np.minimum(np.abs(part_i), np.abs(part_q))
    return large + small // 2


def bound_check():
    angle = np.linspace(0.0, 2 * np.pi, 3_600_001)
    cosine = np.abs(np.cos(angle))
    sine = np.abs(np.sin(angle))
    ratio = np.maximum(cosine, sine) + np.minimum(cosine, sine) / 2
    worst = math.degrees(angle[np.argmax(ratio)])
    print("continuous, 3,600,001 angles: ratio %.6f to %.6f, largest at %.4f deg" % (ratio.min(), ratio.max(), worst))
    print("  analytic: 1 at multiples of 90 deg, sqrt(5)/2 = %.6f at atan(1/2) = %.4f deg" % (PEAK, math.degrees(math.atan(0.5))))

    # every pair of parts up to 2^11, where the truncation of min/2 shows
    span = np.arange(1 << 11, dtype=np.int64)
    part_i, part_q = np.meshgrid(span, span)
    part_i = part_i.ravel()[1:]
    part_q = part_q.ravel()[1:]
    true = np.hypot(part_i, part_q)
    error = approximate(part_i, part_q) - true
    ratio = approximate(part_i, part_q) / true
    print("integer, %d pairs with parts below 2^11: ratio %.6f to %.6f, m - |g| from %.4f" % (
        len(true), ratio.min(), ratio.max(), error.min()))
    assert ratio.max() <= PEAK + 1e-12 and error.min() > -0.5
    assert (np.abs(ratio - PEAK) < 1e-12).any()
    for floor in (1 << 4, 1 << 8):
        chosen = true >= floor
        print("  |g| >= 2^%d: ratio from %.6f, bound 1 - 1/(2|g|) = %.6f" % (
            int(math.log2(floor)), ratio[chosen].min(), 1 - 0.5 / floor))
        assert ratio[chosen].min() > 1 - 0.5 / floor

    rng = np.random.default_rng(8)
    part_i = rng.integers(-(1 << 23), 1 << 23, 4_000_000)
    part_q = rng.integers(-(1 << 23), 1 << 23, 4_000_000)
    ratio = approximate(part_i, part_q) / np.hypot(part_i, part_q)
    print("integer, 4,000,000 random 24-bit pairs: ratio %.6f to %.6f" % (ratio.min(), ratio.max()))
    assert ratio.max() <= PEAK + 1e-12


def pulse_center(pulse):
    zero = np.zeros(cases.PAYLOAD, dtype=np.complex128)
    signal, offset = model.transmit_signal(0, zero, zero)
    n = np.arange(model.FIELD_SAMPLES)
    received = sum(coefficient * signal[offset + n - position] for position, coefficient in pulse.items())
    matrix_a, matrix_b = model.MATRICES[0]
    window_a = slice(model.WINDOW_A, model.WINDOW_A + 256)
    window_b = slice(model.WINDOW_B, model.WINDOW_B + 256)
    return (matrix_a @ received[window_a] + matrix_b @ received[window_b])[0]


def true_taps(paths, scale):
    taps = np.zeros(model.LAGS, dtype=np.complex128)
    for delay, gain in paths:
        taps[delay % model.LAGS] += gain * scale
    return taps


def estimated_taps(slots):
    taps = np.zeros(model.LAGS, dtype=np.complex128)
    for lag, value_i, value_q in slots:
        taps[lag] += complex(value_i, value_q)
    return taps


LAG_PHASES = np.exp(-2j * np.pi * np.arange(-256, 256)[:, None]
                    * np.array([model.signed_lag(d) for d in range(model.LAGS)])[None, :] / 1024)


def spread(taps):
    placed = np.zeros(1024, dtype=np.complex128)
    for d in range(model.LAGS):
        placed[model.signed_lag(d) % 1024] = taps[d]
    return placed


def error_ratio(estimate, truth):
    return float(np.sum(np.abs(estimate - truth) ** 2) / np.sum(np.abs(truth) ** 2))


def decibels(value):
    return 10 * math.log10(value)


VARIANTS = [("m(d)", False, False), ("exact select", True, False), ("exact", True, True)]


def committed_beats(rx):
    with open(os.path.join(cases.CASES, "workload_rx%d.hex" % rx)) as handle:
        lines = [line for line in handle if not line.startswith("//")]
    return [int(line, 16) & ((1 << 96) - 1) for line in lines]


def workload(frames, seed):
    # the frame loop of the workload case, continued past its six frames
    committed = [committed_beats(rx) for rx in range(2)]
    rng = random.Random(seed)
    settings = model.Settings(threshold=64, cap=24, shift=11)
    row = model.row_from_pulse(cases.WORKLOAD_PULSE)
    pulse_gain = sum(abs(c.real) + abs(c.imag) for c in cases.WORKLOAD_PULSE.values())
    scale = pulse_center(cases.WORKLOAD_PULSE) / (1 << settings.shift)
    transmitter = cases.Transmitter(rng)
    records = {name: [] for name, _, _ in VARIANTS}
    paths_total = 0
    for f in range(frames):
        counts = [rng.randint(2, 5) for _ in range(4)]
        channel_paths = cases.sparse_channel(rng, counts, 60, 420, limit=cases.RX_LIMIT / pulse_gain, margin=1)
        frame = transmitter.frame(channel_paths, noise=3.0, pulse=cases.WORKLOAD_PULSE)
        paths_total += sum(counts)
        for rx in range(2 if seed == WORKLOAD_SEED else 0):
            expected = committed[rx][f * model.BEATS:(f + 1) * model.BEATS]
            if expected and frame.beats[rx] != expected:
                raise SystemExit("magnitude_cost: frame %d differs from tests/cases/workload_rx%d.hex" % (f, rx))
        for p in range(model.CHANNELS):
            rx, t = p >> 1, p & 1
            corr_i, corr_q = model.correlate(frame.fields[rx][0], frame.fields[rx][1], t)
            truth = true_taps(channel_paths[p], scale)
            truth_bins = LAG_PHASES @ truth

            # the rebuild is the slow part, so equal tap lists share one
            rebuilt = {}
            for name, exact_select, exact_stop in VARIANTS:
                pursuit = model.pursue(corr_i, corr_q, row, settings, exact_select, exact_stop)
                slots = tuple(model.tap_slots(pursuit))
                if slots not in rebuilt:
                    rebuilt[slots] = np.array([complex(i, q) for i, q in model.rebuild(slots, cases.QUARTER)])
                lags = set(slot[0] for slot in pursuit.slots)
                taps = estimated_taps(pursuit.slots)
                error = np.fft.fft(spread(taps - truth))
                records[name].append({
                    "outside": float(np.sum(np.abs(error[256:768]) ** 2)),
                    "error": float(np.sum(np.abs(error) ** 2)),
                    "selected": pursuit.selected,
                    "lags": lags,
                    "missed": sum(1 for delay, _ in channel_paths[p] if delay % model.LAGS not in lags),
                    "taps": error_ratio(taps, truth),
                    "bins": error_ratio(rebuilt[slots], truth_bins),
                })
    return records, paths_total


def compare(name, block, other):
    channels = len(block)
    first = sum(1 for a, e in zip(block, other) if a["selected"][:1] != e["selected"][:1])
    order = sum(1 for a, e in zip(block, other) if a["selected"] != e["selected"])
    tap_set = sum(1 for a, e in zip(block, other) if a["lags"] != e["lags"])
    compared = sum(min(len(a["selected"]), len(e["selected"])) for a, e in zip(block, other))
    picks = sum(sum(1 for x, y in zip(a["selected"], e["selected"]) if x != y) for a, e in zip(block, other))
    change = sorted(decibels(a["bins"]) - decibels(e["bins"]) for a, e in zip(block, other))
    print("m(d) against %s:" % name)
    print("  channels with another first lag %d, another selection %d, other tap lags %d" % (first, order, tap_set))
    print("  iterations that select another lag %d of %d" % (picks, compared))
    print("  bin error change per channel: mean %+.3f dB, largest %+.3f dB, smallest %+.3f dB" % (
        sum(change) / channels, change[-1], change[0]))
    print("  channels worse by more than 0.1 dB %d, better by more than 0.1 dB %d" % (
        sum(1 for value in change if value > 0.1), sum(1 for value in change if value < -0.1)))


def report(records, paths_total):
    channels = len(records["m(d)"])
    print("channels %d, true paths %d" % (channels, paths_total))
    print("%-13s %10s %8s %12s %12s %12s %12s" % (
        "pursuit", "iterations", "missed", "taps mean", "bins mean", "bins median", "bins worst"))
    for name, _, _ in VARIANTS:
        rows = records[name]
        bins = sorted(decibels(r["bins"]) for r in rows)
        print("%-13s %10.3f %8d %9.2f dB %9.2f dB %9.2f dB %9.2f dB" % (
            name,
            sum(len(r["selected"]) for r in rows) / channels,
            sum(r["missed"] for r in rows),
            decibels(sum(r["taps"] for r in rows) / channels),
            decibels(sum(r["bins"] for r in rows) / channels),
            bins[channels // 2],
            bins[-1]))
    rows = records["m(d)"]
    print("m(d) tap error energy outside the bins: %.1f%%" % (
        100 * sum(r["outside"] for r in rows) / sum(r["error"] for r in rows)))
    for name, _, _ in VARIANTS[1:]:
        compare(name, records["m(d)"], records[name])


def main():
    parser = argparse.ArgumentParser(description="Error of m(d) and its cost on the workload channels.")
    parser.add_argument("--frames", type=int, default=250)
    parser.add_argument("--seed", type=int, default=WORKLOAD_SEED)
    arguments = parser.parse_args()
    start = time.time()
    model.self_check()
    bound_check()
    records, paths_total = workload(arguments.frames, arguments.seed)
    print("frames %d from seed %d" % (arguments.frames, arguments.seed))
    report(records, paths_total)
    print("run time %.1f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
