#!/usr/bin/env python3
# Training word cross-correlation scan

import argparse
import os
import pathlib
import sys
import time

# cap the matrix library at two threads unless the caller set it
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "2")

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from config_packet import RESET_VALUES, THRESH
from correlator import COEFFICIENTS, LaneSymbols
from training import IDS, TRAIN_SIGNS, TRAIN_SYMBOLS

ROOT = pathlib.Path(__file__).resolve().parent.parent
WINDOW = TRAIN_SYMBOLS
OFFSETS = np.arange(-(WINDOW - 1), WINDOW)
MATCHED = WINDOW - 1
SEGMENT = 3 * WINDOW - 2
PERFECT_PER_AMPLITUDE = 256
CHECK_AMPLITUDE = 48
CHECK_METRIC = 12288
METRIC_LIMIT = 1 << 16
EXACT_PAYLOAD_LIMIT = 40
LEVELS = (0.40, 0.45, 0.50, 0.55, 0.60, 0.65, 0.70, 0.75, 0.80, 0.85, 0.90)


def weights(broken=None):
    """Correlator weights as one (128, IDS*4) matrix over [i(64), q(64)] of one input polarization.

    Column 4x + 2t + k holds P (k = 0) or M (k = 1) of ID x against training polarization t,
    taken from the lane model's own coefficient table.
    """
    table = np.zeros((2 * WINDOW, IDS * 4))
    for x in range(IDS):
        for t in range(2):
            (sum_i, sum_q), (difference_i, difference_q) = COEFFICIENTS[x][t]
            table[:, 4 * x + 2 * t] = np.concatenate([sum_i, sum_q])
            table[:, 4 * x + 2 * t + 1] = np.concatenate([difference_i, difference_q])
    if broken == "training-sign":
        # negate symbol 0 of ID 0 against training polarization X, so that the sanity checks must fail
        table[np.ix_([0, WINDOW], [0, 1])] *= -1
    return table


def metrics(windows, table):
    """Metric of each window against every ID.

    windows holds (..., 4, 64) samples as X_I, X_Q, Y_I, Y_Q. The sums are
    whole numbers well inside the float mantissa, so they are exact.
    """
    shape = windows.shape[:-2]
    flat = windows.reshape(-1, 4, WINDOW).astype(np.float64)
    magnitude = {}
    for u in range(2):
        features = np.concatenate([flat[:, 2 * u], flat[:, 2 * u + 1]], axis=1)
        sums = np.rint(features @ table).astype(np.int64).reshape(-1, IDS, 2, 2)
        for t in range(2):
            magnitude[u, t] = 2 * np.maximum(np.abs(sums[:, :, t, 0]), np.abs(sums[:, :, t, 1]))
    straight = magnitude[0, 0] + magnitude[1, 1]
    swapped = magnitude[0, 1] + magnitude[1, 0]
    return np.maximum(straight, swapped).reshape(*shape, IDS)


def received(symbols, noise, rotation, random):
    # turn the carrier, add noise and saturate to the 8-bit samples
    if rotation:
        angle = np.deg2rad(rotation)
        turned = np.empty(symbols.shape, dtype=np.float64)
        for p in range(2):
            i = symbols[..., 2 * p]
            q = symbols[..., 2 * p + 1]
            turned[..., 2 * p] = i * np.cos(angle) - q * np.sin(angle)
            turned[..., 2 * p + 1] = i * np.sin(angle) + q * np.cos(angle)
        symbols = turned
    if noise:
        symbols = symbols + random.normal(0.0, noise, size=symbols.shape)
    return np.clip(np.rint(symbols), -128, 127).astype(np.int64)


def segments(carried, frames, amplitude, noise, rotation, random, payload=True):
    """Symbols from 63 before to 126 after the start of the carried ID's training word."""
    if payload:
        symbols = random.choice(np.array([-amplitude, amplitude]), size=(frames, SEGMENT, 4))
    else:
        symbols = np.zeros((frames, SEGMENT, 4), dtype=np.int64)
    symbols[:, MATCHED:MATCHED + WINDOW] = np.array(TRAIN_SIGNS[carried]) * amplitude
    return received(symbols, noise if payload else 0.0, rotation, random)


def overlap_windows(symbols):
    return np.lib.stride_tricks.sliding_window_view(symbols, WINDOW, axis=1)


def lane_metrics(symbols, x):
    """The same windows through the lane model's correlator, one ID at a time."""
    lane = LaneSymbols(symbols.reshape(-1, 4))
    starts = (np.arange(symbols.shape[0])[:, None] * SEGMENT + np.arange(len(OFFSETS))[None, :]).ravel()
    metric, _, _, _ = lane.windows(starts, x)
    return metric.reshape(symbols.shape[0], len(OFFSETS))


def window_weights(x):
    """Weights of ID x as (4, 64) arrays for i and q, rows P and M against training X, then Y."""
    weight_i = np.array([COEFFICIENTS[x][t][k][0] for t in range(2) for k in range(2)])
    weight_q = np.array([COEFFICIENTS[x][t][k][1] for t in range(2) for k in range(2)])
    return weight_i, weight_q


def exact_window(x, carried, offset):
    """Exact metric distribution of one window over every payload, in units of 2*A.

    Returns probabilities indexed by metric / (2*A). Each payload sample is
    +A or -A with equal chance, and every P and M sum moves by exactly A per
    payload symbol, so the sums of each input polarization form a walk on a
    4-dimensional grid. Noise and rotation are not modelled here.
    """
    positions = offset + np.arange(WINDOW)
    training = (positions >= 0) & (positions < WINDOW)
    payload = np.flatnonzero(~training)
    length = len(payload)
    signs = np.array(TRAIN_SIGNS[carried])
    weight_i, weight_q = window_weights(x)
    joint = []
    for u in range(2):
        fixed = (weight_i[:, training] @ signs[positions[training], 2 * u]
                 + weight_q[:, training] @ signs[positions[training], 2 * u + 1])

        # walk the payload symbols, counting the +A steps of each sum
        walk = np.zeros((length + 1,) * 4)
        walk[(0,) * 4] = 1.0
        for j in payload:
            following = np.zeros_like(walk)
            for sign_i in (-1, 1):
                for sign_q in (-1, 1):
                    step = weight_i[:, j] * sign_i + weight_q[:, j] * sign_q
                    assert np.all(np.abs(step) == 1)
                    rise = (step + 1) // 2
                    target = tuple(slice(r, length + 1) for r in rise)
                    source = tuple(slice(0, length + 1 - r) for r in rise)
                    following[target] += 0.25 * walk[source]
            walk = following

        # fold the four sums into the straight and swapped magnitudes
        grid = np.indices(walk.shape).reshape(4, -1)
        value = fixed[:, None] + 2 * grid - length
        against_x = np.maximum(np.abs(value[0]), np.abs(value[1]))
        against_y = np.maximum(np.abs(value[2]), np.abs(value[3]))
        straight, swapped = (against_x, against_y) if u == 0 else (against_y, against_x)
        size = WINDOW + 1
        joint.append(np.bincount(straight * size + swapped, weights=walk.ravel(),
                                 minlength=size * size).reshape(size, size))

    # add the two polarizations and take the better pairing
    size = WINDOW + 1
    total = np.zeros((2 * size - 1, 2 * size - 1))
    for a, b in zip(*np.nonzero(joint[0])):
        total[a:a + size, b:b + size] += joint[0][a, b] * joint[1]
    best = np.maximum(*np.indices(total.shape))
    return np.bincount(best.ravel(), weights=total.ravel(), minlength=2 * size - 1)


# sanity checks
def check_matched(table, amplitude):
    errors = []
    for carried in range(IDS):
        for level in sorted({CHECK_AMPLITUDE, amplitude}):
            symbols = segments(carried, 1, level, 0.0, 0.0, None, payload=False)
            metric = int(metrics(overlap_windows(symbols), table)[0, MATCHED, carried])
            expected = CHECK_METRIC if level == CHECK_AMPLITUDE else PERFECT_PER_AMPLITUDE * level
            if metric != expected:
                errors.append(f"matched window of ID {carried} at amplitude {level} gives {metric}, "
                              f"expected {expected}")
    return errors


def check_lane_model(table, amplitude, noise, rotation, seed):
    errors = []
    random = np.random.default_rng(seed + 1)
    for carried in range(IDS):
        for payload in (True, False):
            symbols = segments(carried, 8, amplitude, noise, rotation, random, payload)
            fast = metrics(overlap_windows(symbols), table)
            for x in range(IDS):
                reference = lane_metrics(symbols, x)
                if not np.array_equal(fast[:, :, x], reference):
                    count = int(np.sum(fast[:, :, x] != reference))
                    errors.append(f"searched {x} carried {carried} payload {payload}: "
                                  f"{count} windows differ from the lane model")
    return errors


def check_exact(table):
    # compare the exact walk with the fast path on windows without payload
    errors = []
    for carried in range(IDS):
        zero = metrics(overlap_windows(segments(carried, 1, 1, 0.0, 0.0, None, payload=False)), table)[0]
        for x in range(IDS):
            distribution = exact_window(x, carried, 0)
            metric = 2 * int(np.flatnonzero(distribution).max())
            if abs(distribution.sum() - 1.0) > 1e-12 or np.count_nonzero(distribution) != 1 \
                    or metric != zero[MATCHED, x]:
                errors.append(f"exact window searched {x} carried {carried} offset 0 gives {metric}, "
                              f"fast path {zero[MATCHED, x]}")
    return errors


def check_argument(low, high, kind=int):
    def parse(text):
        value = kind(text)
        if not low <= value <= high:
            raise argparse.ArgumentTypeError(f"{value} is outside {low} to {high}")
        return value
    return parse


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Correlate every ID's training word against every carried ID's training word in "
                    "random QPSK payload, at every window offset that overlaps it, through the lane's "
                    "metric. Writes a table per (searched ID, carried ID) and the metric distribution. "
                    "Exits 1 when the sanity checks fail, 2 on a bad argument.")
    parser.add_argument("--frames", type=check_argument(1, 10_000_000), default=2000,
                        help="payload frames per carried ID (default: %(default)s)")
    parser.add_argument("--amplitude", type=check_argument(1, 127), default=48,
                        help="QPSK amplitude of training and payload symbols (default: %(default)s)")
    parser.add_argument("--noise", type=check_argument(0.0, 64.0, float), default=0.0,
                        help="standard deviation of Gaussian noise added to every sample (default: none)")
    parser.add_argument("--rotation", type=check_argument(-180.0, 180.0, float), default=0.0,
                        help="carrier phase rotation in degrees (default: none)")
    parser.add_argument("--threshold", type=check_argument(1, METRIC_LIMIT - 1), default=RESET_VALUES[THRESH],
                        help="THRESH value that counts a hit (default: the reset value, %(default)s)")
    parser.add_argument("--seed", type=int, default=1, help="payload seed (default: %(default)s)")
    parser.add_argument("--searched", type=int, nargs="+", choices=range(IDS), default=list(range(IDS)),
                        metavar="ID", help="searched IDs (default: all)")
    parser.add_argument("--carried", type=int, nargs="+", choices=range(IDS), default=list(range(IDS)),
                        metavar="ID", help="carried IDs (default: all)")
    parser.add_argument("--payload-windows", type=check_argument(0, 100_000_000), default=1_000_000,
                        help="windows of payload alone to correlate against every ID (default: %(default)s)")
    parser.add_argument("--exact", type=check_argument(0, 1000), default=24,
                        help="windows with the largest scanned metrics whose distribution over every payload "
                             f"is computed exactly, up to {EXACT_PAYLOAD_LIMIT} payload symbols "
                             "(default: %(default)s)")
    parser.add_argument("--exact-payload-alone", type=int, nargs="*", choices=range(IDS), default=[],
                        metavar="ID", help="searched IDs whose distribution over a window of payload alone is "
                                           "computed exactly, about a minute each (default: none)")
    parser.add_argument("--chunk", type=check_argument(1, 100_000), default=500,
                        help="frames correlated at a time (default: %(default)s)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "cross_scan",
                        help="output folder (default: build/cross_scan)")
    parser.add_argument("--broken", choices=["training-sign"],
                        help="scan with a deliberately wrong correlator: 'training-sign' negates the X "
                             "training symbol 0 of ID 0, which the sanity checks must catch")
    return parser.parse_args()


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write(",".join(header) + "\n")
        for row in rows:
            handle.write(",".join(str(value) for value in row) + "\n")


def main():
    arguments = parse_arguments()
    perfect = PERFECT_PER_AMPLITUDE * arguments.amplitude
    table = weights(arguments.broken)
    began = time.time()
    print(f"cross_scan: {arguments.frames} frames per carried ID, amplitude {arguments.amplitude}, "
          f"noise {arguments.noise}, rotation {arguments.rotation} deg, threshold {arguments.threshold}, "
          f"seed {arguments.seed}")

    # check the correlator against the matched metric and the lane model
    errors = check_matched(table, arguments.amplitude)
    errors += check_lane_model(table, arguments.amplitude, arguments.noise, arguments.rotation, arguments.seed)
    if arguments.exact:
        errors += check_exact(table)
    for line in errors[:20]:
        print(f"cross_scan:   FAIL {line}")
    if errors:
        print(f"cross_scan: FAIL, {len(errors)} sanity errors, no scan made")
        return 1
    print(f"cross_scan: sanity PASS, matched window {CHECK_METRIC} at amplitude {CHECK_AMPLITUDE} for all "
          f"{IDS} IDs, and equal to the lane model on every window of 8 frames of each carried ID")

    random = np.random.default_rng(arguments.seed)
    searched = np.array(arguments.searched)
    rows = []
    cross_histogram = np.zeros(METRIC_LIMIT, dtype=np.int64)
    self_histogram = np.zeros(METRIC_LIMIT, dtype=np.int64)
    matched_histogram = np.zeros(METRIC_LIMIT, dtype=np.int64)
    payload_histogram = np.zeros(METRIC_LIMIT, dtype=np.int64)
    window_largest = {}
    window_hits = {}

    for position, carried in enumerate(arguments.carried):
        start = time.time()

        # correlate the training symbols alone
        zero = metrics(overlap_windows(segments(carried, 1, arguments.amplitude, 0.0, arguments.rotation,
                                                 random, payload=False)), table)[0]
        zero[MATCHED, carried] = 0

        # correlate payload frames in chunks
        hits = np.zeros(IDS, dtype=np.int64)
        offset_hits = np.zeros((len(OFFSETS), IDS), dtype=np.int64)
        largest = np.zeros(IDS, dtype=np.int64)
        largest_offset = np.zeros(IDS, dtype=np.int64)
        per_window = np.zeros((len(OFFSETS), IDS), dtype=np.int64)
        matched_low = METRIC_LIMIT
        matched_high = 0
        done = 0
        while done < arguments.frames:
            count = min(arguments.chunk, arguments.frames - done)
            symbols = segments(carried, count, arguments.amplitude, arguments.noise, arguments.rotation, random)
            metric = metrics(overlap_windows(symbols), table)
            matched = metric[:, MATCHED, carried].copy()
            matched_low = min(matched_low, int(matched.min()))
            matched_high = max(matched_high, int(matched.max()))
            matched_histogram += np.bincount(matched, minlength=METRIC_LIMIT)
            metric[:, MATCHED, carried] = 0

            at_or_above = metric >= arguments.threshold
            hits += at_or_above.any(axis=1).sum(axis=0)
            offset_hits += at_or_above.sum(axis=0)
            frame_largest = metric.max(axis=1)
            per_window = np.maximum(per_window, metric.max(axis=0))
            chunk_largest = frame_largest.max(axis=0)
            chunk_offset = OFFSETS[metric.max(axis=0).argmax(axis=0)]
            better = chunk_largest > largest
            largest_offset[better] = chunk_offset[better]
            largest = np.maximum(largest, chunk_largest)
            for x in searched:
                target = self_histogram if x == carried else cross_histogram
                target += np.bincount(frame_largest[:, x], minlength=METRIC_LIMIT)
            done += count

        window_largest[carried] = per_window
        window_hits[carried] = offset_hits
        for x in searched:
            worst = int(offset_hits[:, x].argmax())
            worst_offset = f"{OFFSETS[worst]:+d}" if offset_hits[worst, x] else "-"
            rows.append((x, carried, arguments.frames, int(hits[x]), f"{hits[x] / arguments.frames:.4f}",
                         int(largest[x]), int(largest_offset[x]), worst_offset, int(offset_hits[worst, x]),
                         int(zero[:, x].max()), int(OFFSETS[zero[:, x].argmax()]), matched_low, matched_high))
        print(f"cross_scan: carried ID {carried:2d} ({position + 1}/{len(arguments.carried)}), "
              f"{arguments.frames} frames, {time.time() - start:.1f} s, largest cross "
              f"{max(int(largest[x]) for x in searched if x != carried) if len(searched) > 1 else 0}, "
              f"matched {matched_low} to {matched_high}")

    # correlate payload alone
    remaining = arguments.payload_windows
    while remaining:
        count = min(remaining, arguments.chunk * 100)
        symbols = random.choice(np.array([-arguments.amplitude, arguments.amplitude]), size=(count, WINDOW, 4))
        symbols = received(symbols, arguments.noise, arguments.rotation, random)
        metric = metrics(symbols.transpose(0, 2, 1), table)[:, searched]
        payload_histogram += np.bincount(metric.ravel(), minlength=METRIC_LIMIT)
        remaining -= count
    if arguments.payload_windows:
        print(f"cross_scan: {arguments.payload_windows} payload windows against {len(searched)} IDs, "
              f"largest {int(np.flatnonzero(payload_histogram).max())}")

    # compute the distribution of the strongest windows exactly
    exact_rows = []
    exact_levels = [(level, int(round(level * perfect))) for level in LEVELS if level >= 0.5]
    noisy = arguments.noise or arguments.rotation
    if noisy and (arguments.exact or arguments.exact_payload_alone):
        print("cross_scan: exact windows not computed, since they model neither noise nor rotation")
    elif arguments.exact:
        candidates = []
        for carried in arguments.carried:
            zero = metrics(overlap_windows(segments(carried, 1, arguments.amplitude, 0.0, 0.0, None,
                                                    payload=False)), table)[0]
            for index, offset in enumerate(OFFSETS):
                for x in searched:
                    if (x == carried and offset == 0) or abs(offset) > EXACT_PAYLOAD_LIMIT:
                        continue
                    candidates.append((int(window_largest[carried][index, x]), int(zero[index, x]), int(x),
                                       int(carried), int(offset), int(window_hits[carried][index, x])))
        candidates.sort(reverse=True)
        for position, (scanned, alone, x, carried, offset, hits) in enumerate(candidates[:arguments.exact]):
            start = time.time()
            distribution = exact_window(x, carried, offset)
            values = 2 * arguments.amplitude * np.arange(len(distribution))
            highest = int(values[np.flatnonzero(distribution).max()])
            chance = float(distribution[values >= arguments.threshold].sum())
            expected = chance * arguments.frames
            spread = 5 * np.sqrt(max(expected * (1 - chance), 1.0))
            if scanned > highest or abs(hits - expected) > spread:
                print(f"cross_scan:   FAIL exact window searched {x} carried {carried} offset {offset:+d}: "
                      f"{hits} scanned hits against {expected:.1f} expected, largest {scanned} against "
                      f"highest possible {highest}")
                return 1
            exact_rows.append([x, carried, f"{offset:+d}", abs(offset), alone, scanned, highest, hits,
                               f"{expected:.2f}", f"{chance:.3e}"]
                              + [f"{float(distribution[values >= v].sum()):.3e}" for _, v in exact_levels])
            print(f"cross_scan: exact window {position + 1}/{min(arguments.exact, len(candidates))}: searched {x} "
                  f"carried {carried} offset {offset:+d}, at or above {arguments.threshold} with chance "
                  f"{chance:.3e}, highest possible {highest}, {time.time() - start:.1f} s")

    if not noisy:
        for x in arguments.exact_payload_alone:
            start = time.time()
            distribution = exact_window(x, x, WINDOW)
            values = 2 * arguments.amplitude * np.arange(len(distribution))
            highest = int(values[np.flatnonzero(distribution).max()])
            chance = float(distribution[values >= arguments.threshold].sum())
            exact_rows.append([x, "payload", "-", WINDOW, 0, "-", highest, "-", "-", f"{chance:.3e}"]
                              + [f"{float(distribution[values >= v].sum()):.3e}" for _, v in exact_levels])
            print(f"cross_scan: exact payload window against ID {x}, at or above {arguments.threshold} with "
                  f"chance {chance:.3e}, {time.time() - start:.1f} s")

    # write the tables
    arguments.out.mkdir(parents=True, exist_ok=True)
    header = ["searched", "carried", "frames", "frames_at_or_above", "fraction", "largest", "largest_offset",
              "worst_offset", "worst_offset_frames", "zero_payload_largest", "zero_payload_offset",
              "matched_lowest", "matched_highest"]
    write_table(arguments.out / "pairs.csv", header, rows)

    if exact_rows:
        write_table(arguments.out / "exact.csv",
                    ["searched", "carried", "offset", "payload_symbols", "training_alone", "scanned_largest",
                     "highest_possible", "scanned_frames_at_or_above", "expected_frames", "chance_at_threshold"]
                    + [f"chance_at_{level:.2f}" for level, _ in exact_levels], exact_rows)

    levels = [(level, int(round(level * perfect))) for level in LEVELS]
    levels.append(("threshold", arguments.threshold))

    def at_or_above(histogram, value):
        return int(histogram[value:].sum())

    def below(histogram, value):
        return int(histogram[:value].sum())

    distribution = []
    for level, value in levels:
        distribution.append((level, value, at_or_above(cross_histogram, value), int(cross_histogram.sum()),
                             at_or_above(self_histogram, value), int(self_histogram.sum()),
                             at_or_above(payload_histogram, value), int(payload_histogram.sum()),
                             below(matched_histogram, value), int(matched_histogram.sum())))
    write_table(arguments.out / "distribution.csv",
                ["level", "metric", "cross_frames_at_or_above", "cross_frames", "self_frames_at_or_above",
                 "self_frames", "payload_windows_at_or_above", "payload_windows", "matched_below",
                 "matched_windows"], distribution)

    # summarize
    cross = [r for r in rows if r[0] != r[1]]
    self_rows = [r for r in rows if r[0] == r[1]]
    lines = [f"command: {' '.join(sys.argv)}",
             f"frames per carried ID {arguments.frames}, amplitude {arguments.amplitude} (matched {perfect}), "
             f"noise {arguments.noise}, rotation {arguments.rotation} deg, threshold {arguments.threshold}, "
             f"seed {arguments.seed}", ""]
    reaching = [r for r in cross if r[3]]
    lines.append(f"ordered pairs of different IDs reaching {arguments.threshold}: {len(reaching)} of {len(cross)}")
    lines.append("searched carried  frames>=thr  largest  at offset  worst offset (frames)  zero-payload largest (offset)")
    for r in sorted(cross, key=lambda r: (-r[3], -r[5]))[:24]:
        lines.append(f"{r[0]:8d} {r[1]:7d}  {r[3]:6d}/{r[2]:<6d} {r[5]:7d}  {r[6]:+9d}  {r[7]:>6} ({r[8]:6d})"
                     f"         {r[9]:7d} ({r[10]:+d})")
    if cross:
        worst = max(cross, key=lambda r: r[5])
        zero_worst = max(cross, key=lambda r: r[9])
        lines.append("")
        lines.append(f"largest cross metric with payload: {worst[5]} ({worst[5] / perfect:.3f} of matched), "
                     f"searched {worst[0]} carried {worst[1]} offset {worst[6]:+d}")
        lines.append(f"largest cross metric, training alone: {zero_worst[9]} ({zero_worst[9] / perfect:.3f}), "
                     f"searched {zero_worst[0]} carried {zero_worst[1]} offset {zero_worst[10]:+d}")
    if self_rows:
        worst = max(self_rows, key=lambda r: r[5])
        lines.append(f"largest same-ID metric off the matched phase: {worst[5]} ({worst[5] / perfect:.3f}), "
                     f"ID {worst[0]} offset {worst[6]:+d}")
    lines.append(f"matched metric: {int(np.flatnonzero(matched_histogram).min())} to "
                 f"{int(np.flatnonzero(matched_histogram).max())} over {int(matched_histogram.sum())} windows")
    if arguments.payload_windows:
        lines.append(f"largest payload-alone metric: {int(np.flatnonzero(payload_histogram).max())} over "
                     f"{int(payload_histogram.sum())} window-ID tests")
    lines.append("")
    lines.append("level  metric   cross frames >=   same-ID frames >=   payload windows >=   matched below")
    for d in distribution:
        name = f"{d[0]:.2f}" if isinstance(d[0], float) else "thr "
        lines.append(f"{name}  {d[1]:6d}   {d[2]:8d}/{d[3]:<8d} {d[4]:7d}/{d[5]:<8d} {d[6]:9d}/{d[7]:<10d} "
                     f"{d[8]:7d}/{d[9]}")
    if exact_rows:
        lines.append("")
        lines.append("exact over every payload (noise and rotation not included):")
        lines.append("searched carried offset  alone  scanned  highest  chance>=thr  "
                     + "  ".join(f">={level:.2f}" for level, _ in exact_levels))
        for r in exact_rows:
            lines.append(f"{r[0]:8d} {r[1]!s:>7} {r[2]!s:>6}  {r[4]:5d}  {r[5]!s:>7}  {r[6]:7d}  {r[9]:>10s}  "
                         + "  ".join(f"{v:>9s}" for v in r[10:]))
    lines.append("")
    lines.append(f"run time {time.time() - began:.0f} s")
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"cross_scan: {line}" for line in lines))
    print(f"cross_scan: tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
