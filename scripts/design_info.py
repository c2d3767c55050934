#!/usr/bin/env python3
"""Design JSON fields for make and the run scripts"""

import json
import shlex
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_info.py DESIGN.json files|bench-files|bench-top|runs|instance")
    path, field = sys.argv[1:]
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}

    if field == "files":
        print(" ".join(design["files"]))
    elif field == "bench-files":
        print(" ".join(bench.get("files", [])))
    elif field == "bench-top":
        print(bench["top"])
    elif field == "instance":
        print(bench.get("instance", ""))
    elif field == "runs":
        # one run a line, the first clock's period last, as sign-off adds it
        period = design["clocks"][0]["period_ns"]
        for plusargs in bench.get("plusargs") or [""]:
            print(" ".join(shlex.split(plusargs) + [f"+period_ns={period}"]))
    else:
        sys.exit(f"design_info.py: unknown field {field}")


if __name__ == "__main__":
    main()
