#!/usr/bin/env python3
"""Timing files and verdict of the mode switch simulation"""

import re
import sys

MIN_PULSE_PS = 450.0
MUXES = ["u_clock_mux.u_or", "u_clock_mux.u_scan_mux.u_mux", "u_fclk_mux.u_mux"] + [
    f"u_lane{lane}.u_clock_mux.{cell}" for lane in range(4) for cell in ("u_or", "u_scan_mux.u_mux")
]

PULSE = re.compile(r"^PULSE (\S+) +high +(\d+) ps at +[\d.]+ ns, low +(\d+) ps at +[\d.]+ ns, (\d+) pulses$")
FIGURE = re.compile(r"^FIGURE (\S+) ([-\d.]+)$")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+)")


def models(source, target):
    """Give every cell model a path from each input to each output, so that SDF can time it.
    A flip-flop gets paths from its clock and asynchronous pins alone."""
    text = open(source).read()
    cells = re.findall(r"^module .*?^endmodule", text, re.S | re.M)
    if not cells:
        sys.exit(f"no cell models in {source}")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for cell in cells:
            inputs = re.findall(r"^\s*input (\w+);", cell, re.M)
            outputs = re.findall(r"^\s*output (\w+);", cell, re.M)
            clocked = "posedge CLK" in cell
            paths = [f"    ({pin} => {output}) = 0;" for output in outputs for pin in inputs
                     if not clocked or pin in ("CLK", "SETN", "RESETN")]
            if paths:
                cell = cell[:-len("endmodule")] + "  specify\n" + "\n".join(paths) + "\n  endspecify\nendmodule"
            handle.write(cell + "\n\n")


def sdf(source, target):
    """Drop timing checks, and keep a conditional delay only where its arc has no plain one
    (exclusive-or cells), since the cell models carry no conditions."""
    with open(source) as reader, open(target, "w") as writer:
        depth = 0
        block = []
        for line in reader:
            if depth == 0 and line.strip().startswith("(CELL"):
                block = []
            if block is not None and (depth > 0 or line.strip().startswith("(CELL")):
                block.append(line)
                depth += line.count("(") - line.count(")")
                if depth == 0:
                    writer.writelines(plain_cell(block))
                    block = None
                continue
            writer.write(line)


def plain_cell(lines):
    kept = []
    plain = set()
    conditional = []
    skip = 0
    condition = None
    for line in lines:
        stripped = line.strip()
        if skip:
            skip += stripped.count("(") - stripped.count(")")
            continue
        if stripped.startswith("(TIMINGCHECK"):
            skip = stripped.count("(") - stripped.count(")")
            continue
        if condition is not None:
            conditional.append(stripped[:-1])
            condition = None
            continue
        if stripped.startswith("(COND"):
            balance = stripped.count("(") - stripped.count(")")
            match = IOPATH.search(stripped)
            if balance == 0 and match:
                conditional.append(stripped[stripped.index("(IOPATH"):-1])
            else:
                condition = stripped
            continue
        match = IOPATH.search(stripped)
        if match:
            plain.add(match.groups())
        kept.append(line)
    added = {}
    for entry in conditional:
        arc = IOPATH.search(entry).groups()
        if arc not in plain and arc not in added:
            added[arc] = f"    {entry}\n"
    if added:
        index = max(i for i, line in enumerate(kept) if "(ABSOLUTE" in line) + 1
        kept[index:index] = list(added.values())
    return kept


def result(log, timed):
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    faults = []
    pulses = {}
    figures = {}
    for line in lines:
        if line.startswith("PULSE"):
            match = PULSE.match(line)
            if not match:
                faults.append(f"unparsed line: {line}")
                continue
            name, high, low, count = match.groups()
            pulses[name] = (float(high), float(low), int(count))
        elif line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                faults.append(f"unparsed line: {line}")
                continue
            figures[match.group(1)] = float(match.group(2))

    # verdict of the bench
    verdicts = [line for line in lines if line.startswith("MODE SWITCH")]
    if verdicts != ["MODE SWITCH PASS"]:
        faults.append(f"bench verdict {verdicts or 'missing'}")
    if any("BENCH FAIL" in line for line in lines):
        faults.append("the bench reported failures")

    # pulse widths of every mux
    for name in MUXES:
        if name not in pulses:
            faults.append(f"no pulse record of {name}")
            continue
        high, low, count = pulses[name]
        if count == 0:
            faults.append(f"{name}: no pulse")
        if min(high, low) < MIN_PULSE_PS:
            faults.append(f"{name}: shortest pulse {min(high, low):.0f} ps")
    if figures.get("short_pulses") != 0:
        faults.append(f"short pulses: {figures.get('short_pulses', 'missing')}")
    if timed and not figures.get("clock_delay_ps", 0) > 0:
        faults.append("no clock delay seen, so the delays were not annotated")

    # relock against its bound, in the run with zero-delay cells
    bound = figures.get("relock_bound_ns")
    relocks = {name: value for name, value in figures.items() if name.startswith("relock_ns_")}
    if not timed:
        if bound is None or not relocks:
            faults.append("no relock figure")
        else:
            for name, value in sorted(relocks.items()):
                if value > bound:
                    faults.append(f"subcarrier {name[-1]} relocked after {value:.1f} ns, bound {bound:.1f} ns")

    if pulses:
        name = min(pulses, key=lambda item: min(pulses[item][:2]))
        print(f"mode_switch: shortest pulse {min(pulses[name][:2]):.0f} ps at {name} (limit {MIN_PULSE_PS:.0f} ps)")
    if relocks and bound is not None:
        print(f"mode_switch: longest relock {max(relocks.values()):.1f} ns (bound {bound:.1f} ns)")
    for fault in faults:
        print(f"mode_switch: {fault}")
    return 1 if faults else 0


def main():
    usage = "usage: mode_switch.py models CELLS.v TIMED.v | sdf IN.sdf OUT.sdf | result RUN.log [timed]"
    if len(sys.argv) < 3:
        sys.exit(usage)
    command = sys.argv[1]
    if command == "models" and len(sys.argv) == 4:
        models(sys.argv[2], sys.argv[3])
    elif command == "sdf" and len(sys.argv) == 4:
        sdf(sys.argv[2], sys.argv[3])
    elif command == "result" and len(sys.argv) in (3, 4):
        return result(sys.argv[2], len(sys.argv) == 4 and sys.argv[3] == "timed")
    else:
        sys.exit(usage)
    return 0


if __name__ == "__main__":
    sys.exit(main())
