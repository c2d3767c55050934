#!/usr/bin/env python3
"""Verdict and table of the mode switch phase sweep"""

import re
import sys

from mode_switch import MUXES

LIMIT_PS = {1000: 450, 1100: 409}
DIRECTIONS = ("A to B", "B to A")

ROW = re.compile(r"^SWEEP +(\d+) ps +(A to B|B to A) +(\S+) +(\d+|-) +(\d+|-) +(\d+|-) +(PASS|FAIL|NONE)$")
FIGURE = re.compile(r"^FIGURE (\S+) ([-\d.]+)$")


def read_log(log):
    faults = []
    rows = []
    figures = {}
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    for line in lines:
        if line.startswith("SWEEP"):
            match = ROW.match(line)
            if not match:
                faults.append(f"unparsed line: {line}")
                continue
            phase, direction, mux, high, low, shortest, verdict = match.groups()
            rows.append({"phase": int(phase), "direction": direction, "mux": mux,
                         "high": None if high == "-" else int(high), "low": None if low == "-" else int(low),
                         "verdict": verdict})
        elif line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                faults.append(f"unparsed line: {line}")
                continue
            figures[match.group(1)] = float(match.group(2))
    verdicts = [line for line in lines if line.startswith("MODE SWEEP")]
    if verdicts != ["MODE SWEEP PASS"]:
        faults.append(f"bench verdict {verdicts or 'missing'}")
    if any("BENCH FAIL" in line for line in lines):
        faults.append("the bench reported failures")
    return rows, figures, faults


def write_table(rows, limit, path):
    with open(path, "w") as handle:
        handle.write(f"{'phase (ps)':>10}  {'direction':9} {'mux output':38} {'high (ps)':>9} {'low (ps)':>9} "
                     f"{'shortest (ps)':>13}  verdict (limit {limit} ps)\n")
        for row in rows:
            widths = [value for value in (row["high"], row["low"]) if value is not None]
            shortest = min(widths) if widths else None
            handle.write(f"{row['phase']:>10}  {row['direction']:9} {row['mux']:38} {text(row['high']):>9} "
                         f"{text(row['low']):>9} {text(shortest):>13}  {row['verdict']}\n")


def text(value):
    return "-" if value is None else str(value)


def result(log, grade, table):
    rows, figures, faults = read_log(log)
    if grade not in LIMIT_PS:
        faults.append(f"grade {grade} has no limit")
        limit = 0
    else:
        limit = LIMIT_PS[grade]

    # the run's grade and size
    if figures.get("grade") != grade:
        faults.append(f"the bench ran grade {figures.get('grade', 'missing')}, not {grade}")
    if figures.get("limit_ps") != limit:
        faults.append(f"the bench's limit is {figures.get('limit_ps', 'missing')} ps, not {limit} ps")
    phases = int(figures.get("phases", 0))
    if phases < 8:
        faults.append(f"phases: {figures.get('phases', 'missing')}")
    for name in ("phases_a_to_b_lclka", "phases_a_to_b_lclkb", "phases_b_to_a_lclka", "phases_b_to_a_lclkb"):
        if figures.get(name, 0) < 8:
            faults.append(f"{name}: {figures.get(name, 'missing')}, fewer than 8")
    if figures.get("short_pulses") != 0:
        faults.append(f"short pulses: {figures.get('short_pulses', 'missing')}")
    if not figures.get("clock_delay_ps", 0) > 0:
        faults.append("no clock delay seen, so the delays were not annotated")

    # one row for each phase, direction and mux, each at or above the limit
    for direction in DIRECTIONS:
        for mux in MUXES:
            count = sum(1 for row in rows if row["direction"] == direction and row["mux"] == mux)
            if count != phases:
                faults.append(f"{mux}, {direction}: {count} rows for {phases} phases")
    for row in rows:
        widths = [value for value in (row["high"], row["low"]) if value is not None]
        if not widths:
            faults.append(f"{row['mux']}, {row['direction']} at phase {row['phase']} ps: no pulse")
        elif min(widths) < limit or row["verdict"] != "PASS":
            faults.append(f"{row['mux']}, {row['direction']} at phase {row['phase']} ps: shortest pulse "
                          f"{min(widths)} ps, {row['verdict']}")
    write_table(rows, limit, table)

    # shortest pulse of each mux over every phase and direction
    overall = None
    for mux in MUXES:
        pulses = [(row[level], level, row) for row in rows if row["mux"] == mux
                  for level in ("high", "low") if row[level] is not None]
        if not pulses:
            continue
        width, level, row = min(pulses, key=lambda item: item[0])
        high = min(item[0] for item in pulses if item[1] == "high")
        low = min(item[0] for item in pulses if item[1] == "low")
        switches = [row for row in rows if row["mux"] == mux]
        reached = sum(1 for row in switches if width in (row["high"], row["low"]))
        print(f"mode_sweep: {mux}: high {high} ps, low {low} ps, shortest {width} ps ({level}, in {reached} of "
              f"{len(switches)} switches, first {row['direction']} at phase {row['phase']} ps), limit {limit} ps")
        if overall is None or width < overall[0]:
            overall = (width, mux, level, row)
    if overall:
        width, mux, level, row = overall
        print(f"mode_sweep: shortest pulse {width} ps at {mux} ({level}, {row['direction']} at phase "
              f"{row['phase']} ps), limit {limit} ps")
    for fault in faults[:20]:
        print(f"mode_sweep: {fault}")
    if len(faults) > 20:
        print(f"mode_sweep: {len(faults) - 20} more faults")
    return 1 if faults else 0


def main():
    if len(sys.argv) != 4 or not sys.argv[2].isdigit():
        sys.exit("usage: mode_switch_sweep.py RUN.log GRADE TABLE.txt")
    return result(sys.argv[1], int(sys.argv[2]), sys.argv[3])


if __name__ == "__main__":
    sys.exit(main())
