#!/usr/bin/env python3
"""Setup endpoints of a sign-off run grouped by cause"""

import argparse
import fnmatch
import sys

# Classes by endpoint, then startpoint, first match wins
CLASSES = [
    ("correlator accumulate", "end", ["*u_correlator.acc*", "*u_correlator.sums_q*"]),
    ("correlator metric and compare", "end", ["*u_metric.*", "*u_step_best.*", "*u_correlator.*"]),
    ("lane input pins", "start", ["s_smp_*", "s_cmd_*", "s_chk_*", "m_pk_ready", "s_rst"]),
    ("lane output pins", "end", ["m_smp_*", "m_pk_*", "s_cmd_ready", "s_chk_ready"]),
    ("front-end bus into the top", "start", ["fe_*"]),
    ("FEC output bus", "end", ["fec_*"]),
    ("clock-gate enables", "end", ["*/ENA", "*/SE"]),
    ("paths into a lane", "end", ["u_lane*/*"]),
    ("paths out of a lane", "start", ["u_lane*/*"]),
    ("lookahead macros", "any", ["*u_lookahead*", "*u_ram*", "*u_memory*"]),
    ("FIFO read side", "any", ["*u_fifo.*"]),
    ("deframers", "end", ["*u_deframer.*"]),
    ("mux and reset synchronizers", "any", ["*u_clock_mux.*", "*_reset_sync.*", "*u_mode_ctrl.*"]),
]


def classify(end, start):
    for name, side, patterns in CLASSES:
        subjects = {"end": [end], "start": [start], "any": [end, start]}[side]
        if any(fnmatch.fnmatchcase(subject, pattern) for subject in subjects for pattern in patterns):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder, holding timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", default="func_a func_b shift")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--below", type=float, default=50.0, help="slack in ps under which an endpoint is listed")
    args = parser.parse_args()

    status = 0
    print(f"{'mode':8} {'class':32} {'endpoints':>9} {'failing':>8} {'worst ps':>9}")
    for mode in args.modes.split():
        path = f"{args.run}/timing/{mode}/{args.corner}/sta.tsv"
        try:
            lines = open(path).read().splitlines()
        except OSError:
            print(f"path_classes: FAIL no timing table at {path}")
            status = 1
            continue

        # Keep each endpoint's worst setup or recovery slack
        worst = {}
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            try:
                slack = 1000 * float(fields[4])
                end, start = fields[5], fields[6]
            except (IndexError, ValueError):
                print(f"path_classes: FAIL unread line {number} of {path}: {line}")
                status = 1
                continue
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, start)
        if not worst:
            print(f"path_classes: FAIL no setup slack in {path}")
            status = 1
            continue

        # Group the endpoints under the bound
        groups = {}
        for end, (slack, start) in worst.items():
            if slack >= args.below:
                continue
            group = groups.setdefault(classify(end, start), [0, 0, slack, end])
            group[0] += 1
            group[1] += slack < 0
            if slack <= group[2]:
                group[2], group[3] = slack, end
        if not groups:
            print(f"{mode:8} {'none under ' + format(args.below, 'g') + ' ps':32} {0:9d} {0:8d} "
                  f"{min(slack for slack, _ in worst.values()):9.1f}")
        for name, (count, failing, slack, end) in sorted(groups.items(), key=lambda item: item[1][2]):
            print(f"{mode:8} {name:32} {count:9d} {failing:8d} {slack:9.1f}   {end}")
    return status


if __name__ == "__main__":
    sys.exit(main())
