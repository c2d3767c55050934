#!/usr/bin/env python3
"""Largest endpoint slack change of an ECO, inside and outside the cone of its new cells"""

import math
import sys


def read_slack(text, path, number):
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"eco_slack: FAIL line {number} of {path} has a slack that is not a number: {text}")
    if math.isnan(value):
        sys.exit(f"eco_slack: FAIL line {number} of {path} has a slack that is not a number: {text}")
    return value


def read_table(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"eco_slack: FAIL line {number} of {path} is not pin, setup, hold")
            slacks[fields[0]] = [read_slack(text, path, number) for text in fields[1:]]
    if not slacks:
        sys.exit(f"eco_slack: FAIL no endpoints in {path}")
    return slacks


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco_slack_change.py MODE START.tsv ECO.tsv CONE.txt LIMIT_PS")
    mode, start_path, eco_path, cone_path, limit = sys.argv[1:]
    limit = float(limit)
    start = read_table(start_path)
    eco = read_table(eco_path)
    with open(cone_path) as handle:
        cone = {line.strip() for line in handle if line.strip()}
    if not cone or not cone <= eco.keys():
        sys.exit(f"eco_slack: FAIL the cone's endpoints in {cone_path} are not all timed in {eco_path}")

    # An endpoint that only one layout times is a change of the netlist outside the cone.
    new = sorted(eco.keys() - start.keys() - cone)
    gone = sorted(start.keys() - eco.keys())
    failed = False
    if new or gone:
        print(f"eco_slack: FAIL {mode}: {len(new)} endpoints outside the cone new, {len(gone)} gone"
              f" ({', '.join((new + gone)[:3])})")
        failed = True

    # Compare setup and hold at every endpoint that both time, where both slacks are finite. An
    # unconstrained endpoint (INF) must stay so.
    for index, check in enumerate(("setup", "hold")):
        worst = {True: (0.0, "none"), False: (0.0, "none")}
        for pin in start.keys() & eco.keys():
            before = start[pin][index]
            after = eco[pin][index]
            if math.isinf(before) or math.isinf(after):
                if before != after and pin not in cone:
                    print(f"eco_slack: FAIL {mode} {check}: {pin} went from {before} to {after}")
                    failed = True
                continue
            inside = pin in cone
            if abs(after - before) > abs(worst[inside][0]):
                worst[inside] = (after - before, pin)
        for inside, label in ((True, "inside"), (False, "outside")):
            change, pin = worst[inside]
            print(f"eco_slack: {mode} {check}: largest change {label} the cone {change:+.1f} ps at {pin}")
        change, pin = worst[False]
        if abs(change) > limit:
            print(f"eco_slack: FAIL {mode} {check}: {change:+.1f} ps at {pin} outside the cone, over {limit:g} ps")
            failed = True

    print(f"eco_slack: {mode}: {len(cone)} endpoints in the cone, {len((start.keys() & eco.keys()) - cone)} outside"
          f", {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
