#!/usr/bin/env python3
"""Power breakdown of a routed level by group and by unit"""

import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import tomllib

GROUPS = ["clock network", "registers", "combinational logic", "repair buffers", "hold buffers",
          "spare cells", "macros (Liberty)", "macros (assumed)", "lanes"]
KINDS = ["internal", "switching", "leakage"]


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# cell pin directions from the LEF files
def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    pins.add(pin.group(1))
            outputs[macro.group(1)] = pins
    return outputs


# components, and nets with their pins and use
def read_def(path):
    text = read_text(path)
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            components[fields[1].replace("\\", "")] = fields[2]
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    nets = []
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        head = entry.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use_clock = re.search(r"\+\s*USE\s+CLOCK", entry) is not None
        nets.append((name, pins, use_clock))
    return components, nets


# Clock-pin energy of each register cell, in joules per transition, from the typical Liberty. The
# table's mean stands for every slew and load, so the register clock-pin share is an estimate.
def read_clock_pin_energy(paths):
    energy = {}
    for path in paths:
        text = read_text(path)
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        voltage_unit = re.search(r'voltage_unit\s*:\s*"?1(\w+)"?', text)
        cap_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        if not (unit and voltage_unit and cap_unit):
            fail(f"no power, voltage or capacitance unit in {path}")
        scale = {"V": 1.0, "mV": 1e-3}[voltage_unit.group(1)] * {"pf": 1e-12, "ff": 1e-15}[cap_unit.group(1).lower()]
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = cell.group(1)
            start = cell.end()
            following = re.search(r"^\s*cell\s*\(", text[start:], re.M)
            body = text[start:start + following.start()] if following else text[start:]
            pin = re.search(r"pin\s*\(\s*\"?CLK\"?\s*\)\s*\{", body)
            if not pin:
                continue
            pin_body = body[pin.end():]
            closing = re.search(r"^\s*pin\s*\(", pin_body, re.M)
            pin_body = pin_body[:closing.start()] if closing else pin_body
            values = []
            for table in re.finditer(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{(.*?)\}", pin_body, re.S):
                numbers = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)
                if not numbers:
                    fail(f"{path}: no values in the {table.group(1)} table of {name}/CLK")
                row = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", numbers.group(1))]
                values.append(sum(row) / len(row))
            if values:
                energy[name] = scale * sum(values) / len(values)
    return energy


# clock-pin activity of the registers, from the workload run's annotation
def read_clock_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        if ".CLK)" not in line:
            continue
        match = pattern.match(line)
        if not match:
            fail(f"cannot read the line '{line[:120]}' of {path}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_instances(path):
    rows = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in {path}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:6]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"cannot read line {number} of {path}: '{line[:120]}'")
        rows.append((fields[0], fields[1], values[0], values[1], values[2]))
    if not rows:
        fail(f"no instance in {path}")
    return rows


def is_register(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|INV)", cell) is not None


def is_physical(cell):
    return re.match(r"(FILLER|TAPCELL|DECAP|TIE)", cell) is not None


# spare cells and their clusters' tie cells, held for a metal-only ECO
def is_spare(name):
    return name.startswith("spare_")


# unit of an instance from its hierarchical name, or None for a flattened cell
def unit_of(level, name, cell):
    if level == "visor_lane":
        rules = [(r"^g_slot", "correlator slots"), (r"^u_check\.", "check slot"),
                 (r"^u_input\.", "input registers"), (r"^u_coefficients\.", "coefficients"),
                 (r"^u_step_best\.", "step best"), (r"^u_report\.", "report link"),
                 (r"^u_schedule\.", "schedule"),
                 (r"^(u_clock_mux|u_gate_|u_flush_sync|u_reset|clear)", "clock and reset"),
                 (r"^(input|output)\d+$", "port and bus buffers")]
    else:
        rules = [(r"^u_lane\d", "lanes"), (r"^u_channel\d\.u_sram_", "lookahead buffers"),
                 (r"^u_channel\d\.u_fifo\.u_regfile", "FIFO macros"), (r"^u_channel\d\.u_fifo\.", "FIFOs"),
                 (r"^u_channel\d\.u_deframer\.", "deframers"), (r"^u_channel\d\.", "channel registers"),
                 (r"^u_sequencer\.", "sequencer"), (r"^u_cfg_parser\.", "parser"),
                 (r"^u_(mode_ctrl|clock_mux|fclk_mux|line_reset|fclk_reset|fifo_line|fifo_fclk|lock_sync)", "clock, mode and reset"),
                 (r"^(fe|fec|lock|cfg)", "port and bus buffers"), (r"^(input|output)\d+$", "port and bus buffers")]
    if is_spare(name):
        return "spare cells"
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    if re.match(r"^(clkbuf|clkload|clone|cts)", name):
        return "clock tree"
    return None


def main():
    parser = argparse.ArgumentParser(description="power of a routed level by group and by unit")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder with power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the register cells")
    parser.add_argument("--limits", required=True, help="limits file whose power.macro_mw is added to each macro")
    parser.add_argument("--lane-run", help="the lane's sign-off run in the same state, for the top")
    parser.add_argument("--state", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"power_breakdown: {args.level} {args.state}, reading {args.run}")
    report_path = os.path.join(args.run, "report.json")
    try:
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
        power_mw = float(figures["power_mw"])
        macro_mw = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read power_mw from {report_path}: {error}")
    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    clock_rates = read_clock_activity(os.path.join(args.run, "activity", "activity.tcl"))
    outputs = read_lef_outputs(args.lef)
    components, nets = read_def(args.def_file)
    energy = read_clock_pin_energy(args.liberty)
    try:
        with open(args.limits, "rb") as handle:
            assumed = {macro: float(value) for macro, value in tomllib.load(handle).get("power", {}).get("macro_mw", {}).items()}
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read power.macro_mw from {args.limits}: {error}")
    print(f"power_breakdown: {len(rows)} instances, {len(components)} components, {len(nets)} nets")

    # drivers and sinks of every net
    clock_drivers = set()
    sinks_of = collections.defaultdict(list)
    for name, pins, use_clock in nets:
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in outputs.get(components.get(inst, ""), ())]
        sinks = [inst for inst, pin in pins if inst != "PIN" and inst not in drivers]
        if use_clock:
            clock_drivers.update(drivers)
        for driver in drivers:
            sinks_of[driver].extend(sinks)

    # group and unit of each instance, and the register clock-pin share
    group_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    unit_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    unit_of_instance = {}
    power_of = {}
    clock_pin_total = 0.0
    missing_energy = set()
    spare_count = 0
    for name, cell, internal, switching, leakage in rows:
        if is_physical(cell) and not is_spare(name):
            continue
        values = [internal, switching, leakage]
        if is_spare(name):
            group = "spare cells"
            spare_count += 1
        elif "fakeram" in cell or "fakeregfile" in cell:
            group = "macros (Liberty)"
        elif name in clock_drivers or cell.startswith("ICG"):
            group = "clock network"
        elif is_register(cell):
            group = "registers"
            if cell not in energy:
                missing_energy.add(cell)
            else:
                share = min(internal, energy[cell] * clock_rates.get(name, 0.0))
                clock_pin_total += share
                group_power["clock network"][0] += share
                values = [internal - share, switching, leakage]
        elif name.startswith("hold"):
            group = "hold buffers"
        elif is_buffer(cell) and re.match(r"^(rebuffer|split|wire|max_cap|max_length|input|output|place|fe|fec|lock|cfg)", name):
            group = "repair buffers"
        else:
            group = "combinational logic"
        for index in range(3):
            group_power[group][index] += values[index]
        unit = unit_of(args.level, name, cell)
        if unit is not None:
            unit_of_instance[name] = unit
        power_of[name] = [internal, switching, leakage]
    if missing_energy:
        fail(f"no clock-pin energy in the Liberty for {' '.join(sorted(missing_energy))}")

    # A flattened cell belongs to the unit of the named instances that its output reaches first.
    for name, values in power_of.items():
        unit = unit_of_instance.get(name)
        if unit is None:
            seen = {name}
            frontier = [name]
            votes = collections.Counter()
            for _ in range(12):
                following = []
                for inst in frontier:
                    for sink in sinks_of.get(inst, ()):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        if sink in unit_of_instance:
                            votes[unit_of_instance[sink]] += 1
                        else:
                            following.append(sink)
                if votes:
                    break
                frontier = following
            unit = votes.most_common(1)[0][0] if votes else "ports and unattributed"
            if name in clock_drivers:
                unit = "clock tree"
        for index in range(3):
            unit_power[unit][index] += values[index]

    # assumed macro power and the lanes, which the instance table leaves out
    counts = collections.Counter(cell for _, cell, *_ in rows)
    for macro, value in assumed.items():
        group_power["macros (assumed)"][0] += counts[macro] * value * 1e-3
        unit = "lookahead buffers" if "fakeram" in macro else "FIFO macros"
        unit_power[unit][0] += counts[macro] * value * 1e-3
    liberty_sum = sum(sum(values) for name, values in power_of.items()) * 1e3
    assumed_sum = sum(counts[macro] * value for macro, value in assumed.items())
    lane_mw = 0.0
    if args.level == "visor_fsi":
        lane_report = os.path.join(args.lane_run or "", "report.json")
        try:
            with open(lane_report) as handle:
                lane_mw = float(json.load(handle)["figures"]["power_mw"]) * counts["visor_lane"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the lane's power_mw from {lane_report}: {error}")
        group_power["lanes"][0] += lane_mw * 1e-3
        unit_power["lanes"][0] += lane_mw * 1e-3

    total = sum(sum(values) for values in group_power.values()) * 1e3
    lines = [f"power breakdown of {args.level}, {args.state} state, from {args.run}", ""]
    lines.append(f"{'group':<28}{'internal mW':>14}{'switching mW':>14}{'leakage mW':>14}{'total mW':>12}{'share':>8}")
    for group in GROUPS:
        values = [value * 1e3 for value in group_power.get(group, [0.0, 0.0, 0.0])]
        if group in ("lanes",) and args.level != "visor_fsi":
            continue
        lines.append(f"{group:<28}{values[0]:>14.3f}{values[1]:>14.3f}{values[2]:>14.3f}{sum(values):>12.3f}{100 * sum(values) / total:>7.1f}%")
    lines.append(f"{'total':<28}{'':>42}{total:>12.3f}")
    lines.append("")
    lines.append(f"{'unit':<28}{'internal mW':>14}{'switching mW':>14}{'leakage mW':>14}{'total mW':>12}{'share':>8}")
    for unit, values in sorted(unit_power.items(), key=lambda item: -sum(item[1])):
        values = [value * 1e3 for value in values]
        lines.append(f"{unit:<28}{values[0]:>14.3f}{values[1]:>14.3f}{values[2]:>14.3f}{sum(values):>12.3f}{100 * sum(values) / total:>7.1f}%")
    lines.append("")
    lines.append(f"register clock pins (in the clock network, estimated from the Liberty): {clock_pin_total * 1e3:.3f} mW")
    spare_mw = [value * 1e3 for value in group_power.get("spare cells", [0.0, 0.0, 0.0])]
    lanes_note = ", the lanes' own spares within the lanes' power" if args.level == "visor_fsi" else ""
    lines.append(f"spare cells: {spare_count} instances with their tie cells, leakage {spare_mw[2] * 1e6:.3f} nW, "
                 f"internal and switching {(spare_mw[0] + spare_mw[1]) * 1e6:.3f} nW{lanes_note}")
    if args.level == "visor_fsi":
        lines.append(f"lanes: {counts['visor_lane']} times the power_mw of {args.lane_run}, {lane_mw:.3f} mW")
    lines.append(f"macros: {sum(counts[m] for m in counts if 'fakeram' in m or 'fakeregfile' in m)} instances, Liberty "
                 f"{group_power['macros (Liberty)'][0] * 1e3 + group_power['macros (Liberty)'][1] * 1e3 + group_power['macros (Liberty)'][2] * 1e3:.3f} mW "
                 f"(estimate, clock-pin and pin energies of the kit's memory models) and assumed {assumed_sum:.3f} mW")
    lines.append(f"sign-off power_mw of the same run: {power_mw:.3f} mW, breakdown total {total:.3f} mW")
    if abs(total - power_mw) > 0.01 * power_mw:
        lines.append(f"power_breakdown: FAIL the total differs from power_mw by {total - power_mw:+.3f} mW")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if abs(total - power_mw) > 0.01 * power_mw:
        sys.exit(1)
    print(f"power_breakdown: PASS {args.out}")


if __name__ == "__main__":
    main()
