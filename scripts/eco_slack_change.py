#!/usr/bin/env python3
"""Largest endpoint slack change of an ECO, inside and outside the cone of its new cells"""

import sys


def read_table(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"eco_slack: FAIL line {number} of {path} is not pin, setup, hold")
            slacks[fields[0]] = fields[1:]
    if not slacks:
        sys.exit(f"eco_slack: FAIL no endpoints in {path}")
    return slacks


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_slack_change.py MODE START.tsv ECO.tsv CONE.txt")
    mode, start_path, eco_path, cone_path = sys.argv[1:]
    start = read_table(start_path)
    eco = read_table(eco_path)
    with open(cone_path) as handle:
        cone = {line.strip() for line in handle if line.strip()}
    if not cone or not cone <= eco.keys():
        sys.exit(f"eco_slack: FAIL the cone's endpoints in {cone_path} are not all timed in {eco_path}")
    if start.keys() != eco.keys():
        print(f"eco_slack: {len(eco.keys() - start.keys())} endpoints new, {len(start.keys() - eco.keys())} gone")

    # compare setup and hold at every endpoint that both time, where both slacks are finite
    for index, check in enumerate(("setup", "hold")):
        worst = {True: (0.0, "none"), False: (0.0, "none")}
        for pin in start.keys() & eco.keys():
            try:
                before = float(start[pin][index])
                after = float(eco[pin][index])
            except ValueError:
                continue
            if abs(before) > 1e6 or abs(after) > 1e6:
                continue
            inside = pin in cone
            if abs(after - before) > abs(worst[inside][0]):
                worst[inside] = (after - before, pin)
        for inside, label in ((True, "inside"), (False, "outside")):
            change, pin = worst[inside]
            print(f"eco_slack: {mode} {check}: largest change {label} the cone {change:+.1f} ps at {pin}")


if __name__ == "__main__":
    main()
