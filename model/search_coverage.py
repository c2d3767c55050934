#!/usr/bin/env python3
# Search schedule coverage check

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from schedule import (FRAME_SYMBOLS, WINDOW, WINDOWS_PER_SLOT, Step, base, first_at_or_after, full_search_symbols,
                      groups, handover_earliest, id_change_advance)

IDS = 16
LAGS_VALUES = (6, 7, 8, 10, 11)


def walk(lags, start_id, start_group, first_start, broken=None):
    """Steps of one full search, each start taken from the step start rule."""
    steps = []
    x, group = start_id, start_group
    previous = None
    for _ in range(IDS * groups(lags)):
        if previous is None:
            earliest = first_start
        else:
            earliest = handover_earliest(previous)
        if broken == "no-advance" and previous is not None:
            start = previous.start + FRAME_SYMBOLS
        elif broken == "block-aligned":
            start = first_start - first_start % WINDOW + FRAME_SYMBOLS * len(steps) + base(lags, group)
        else:
            start = first_at_or_after(earliest, base(lags, group))
        step = Step(x, group, start, lags)
        steps.append(step)
        previous = step
        group += 1
        if group == groups(lags):
            group = 0
            x = (x + 1) % IDS
    return steps


def windows_of(steps, lags, broken=None):
    """Window starts as a (step, slot, window) array, with a mask of the windows that run."""
    starts = np.array([s.start for s in steps])[:, None, None]
    slots = np.arange(lags)[None, :, None]
    window = starts + slots + np.arange(WINDOWS_PER_SLOT)[None, None, :] * WINDOW
    group = np.array([s.group for s in steps])[:, None, None]
    runs = np.broadcast_to(group * lags + slots < WINDOW, window.shape).copy()
    if broken == "block-aligned":
        for index in range(len(steps) - 1):
            if steps[index + 1].id != steps[index].id:
                runs[index] &= window[index] + WINDOW - 1 < steps[index + 1].start + slots[0]
    return window, runs


def check(lags, start_id, start_group, first_start, broken=None):
    errors = []
    steps = walk(lags, start_id, start_group, first_start, broken)
    window, runs = windows_of(steps, lags, broken)
    ids = np.broadcast_to(np.array([s.id for s in steps])[:, None, None], window.shape)

    # count every hypothesis, both pairings per window
    hypothesis = ids[runs] * FRAME_SYMBOLS + window[runs] % FRAME_SYMBOLS
    counts = np.bincount(hypothesis, minlength=IDS * FRAME_SYMBOLS)
    counts = np.concatenate([counts, counts])
    if np.any(counts != 1):
        missing = int(np.sum(counts == 0))
        repeated = int(np.sum(counts > 1))
        errors.append(f"{missing} hypotheses untested, {repeated} tested more than once")

    # check that no slot runs two windows at once
    for slot in range(lags):
        starts = window[:, slot, :][runs[:, slot, :]]
        if len(starts) > 1 and np.any(np.diff(starts) < WINDOW):
            errors.append(f"slot {slot} runs overlapping windows")
            break

    # check that no bus word holds three steps
    spans = [(s.first_symbol() // 4, s.last_symbol() // 4) for s in steps]
    for index in range(2, len(spans)):
        if spans[index][0] <= spans[index - 2][1]:
            errors.append(f"three steps share word {spans[index][0]}")
            break

    # check each step's advance
    for previous, step in zip(steps, steps[1:]):
        expected = FRAME_SYMBOLS + lags if step.id == previous.id else id_change_advance(lags)
        if step.start - previous.start != expected:
            errors.append(f"step {step.id}/{step.group} advances {step.start - previous.start}, "
                          f"expected {expected}")
            break

    # measure the full search
    following = first_at_or_after(handover_earliest(steps[-1]), base(lags, start_group))
    length = following - steps[0].start
    if length != full_search_symbols(lags):
        errors.append(f"full search takes {length} symbols, expected {full_search_symbols(lags)}")

    shared = sum(1 for previous, step in zip(steps, steps[1:])
                 if step.first_symbol() // 4 == previous.last_symbol() // 4)
    return errors, length, shared


def main():
    parser = argparse.ArgumentParser(
        description="Walk the lane search schedule over one full search of 16 IDs from every start ID, "
                    "start group and start offset, and check that every (ID, phase, swap) hypothesis is "
                    "tested exactly once, that no slot runs two windows at once, that no bus word holds "
                    "three steps, and that steps advance as specified. Exits 1 on any failure.")
    parser.add_argument("--lags", type=int, nargs="+", default=list(LAGS_VALUES),
                        help="lag slot counts to check (default: %(default)s)")
    parser.add_argument("--broken", choices=["no-advance", "block-aligned"],
                        help="check a deliberately wrong schedule: 'no-advance' starts each step exactly "
                             "2048 symbols after the previous one, without the extra advance; "
                             "'block-aligned' starts every step in a fixed 2048-symbol block and drops the "
                             "windows of an ID's last step that run into the next ID's windows")
    parser.add_argument("--offsets", type=int, default=32,
                        help="start offsets per start step, spaced 64 symbols (default: %(default)s, all)")
    args = parser.parse_args()

    failed = False
    print("search_coverage: lags  groups  starts  symbols  words  frames  shared-word handovers")
    for lags in args.lags:
        count = 0
        lag_errors = []
        shared_total = 0
        length = None
        for start_id in range(IDS):
            for start_group in range(groups(lags)):
                for offset in range(args.offsets):
                    first = offset * WINDOW + base(lags, start_group)
                    errors, length, shared = check(lags, start_id, start_group, first, args.broken)
                    count += 1
                    shared_total += shared
                    if errors and not lag_errors:
                        lag_errors = [f"start id {start_id} group {start_group} symbol {first}: {e}"
                                      for e in errors]
        words = length / 4
        frames = length / FRAME_SYMBOLS
        print(f"search_coverage: {lags:4d}  {groups(lags):6d}  {count:6d}  {length:7d}  {words:7.0f}  "
              f"{frames:6.1f}  {shared_total / count:.1f} per search")
        for line in lag_errors:
            print(f"search_coverage:   FAIL {line}")
        failed |= bool(lag_errors)

    print("search_coverage: FAIL" if failed else "search_coverage: PASS, every hypothesis tested exactly once")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
