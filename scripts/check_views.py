#!/usr/bin/env python3
"""Liberty views against flat timing"""

import math
import re
import sys
import tomllib

# Sign-off's derate bar, which the mode constraints set early and late
DERATE = 0.05
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
RESULT_LINE = re.compile(r"^port (\S+) (in|out) (\S+) (\S+)( held)?$")
CHECKS = ("setup", "hold")


def fail(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")


def module_ports(netlist, module):
    """Ports of the module in the view's netlist, as (direction, name, width or None)."""
    text = read(netlist)
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        fail(f"{netlist} has no module {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = [(way, name, (int(high), int(low)) if high else None)
             for way, high, low, name in PORT_DECLARATION.findall(body)]
    if not ports:
        fail(f"no port declarations read in module {module} of {netlist}")
    return ports


def wrapper(netlist, module, target):
    """A chip-side module that holds the level as one instance, u_view."""
    ports = module_ports(netlist, module)
    lines = [f"module {module}_chip ({', '.join(name for _, name, _ in ports)});"]
    for way, name, width in ports:
        lines.append(f"  {way} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines += [f"  {module} u_view (\n    {connections}\n  );", "endmodule", ""]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"check_views: wrapper {target} with {len(ports)} port declarations")


def liberty_group(text, start):
    """The text of the group whose opening brace follows start."""
    brace = text.index("{", start)
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in a Liberty group")


def table(group, name):
    """index_1 of the template and values of the first row of a one-dimensional table."""
    match = re.search(rf"{name}\((\w+)\)\s*{{\s*values\(\"([^\"]+)\"", group)
    if not match:
        return None
    return match.group(1), [float(value) for value in match.group(2).split(",")]


def latency(library, slews_file, target):
    """Clock insertion of the view at each clock pin, from its clock tree paths at the slew the pin sees."""
    text = read(library)
    slews = {}
    for line in read(slews_file).splitlines():
        parts = line.split()
        if len(parts) != 3 or parts[0] != "slew":
            fail(f"unparsed line in {slews_file}: {line}")
        slews[parts[1]] = float(parts[2])
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*{([^}]*)}", text):
        index = re.search(r'index_1\("([^"]+)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    found = {}
    for pin, slew in slews.items():
        start = text.find(f'pin("{pin}")')
        if start < 0:
            fail(f"{library} has no clock pin {pin}")
        group = liberty_group(text, start)
        times = {}
        for timing in re.finditer(r"timing\(\)", group):
            arc = liberty_group(group, timing.start())
            kind = re.search(r"timing_type : (\w+);", arc)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            rise = table(arc, "cell_rise")
            if not rise or rise[0] not in templates or len(templates[rise[0]]) != len(rise[1]):
                fail(f"unreadable clock tree path of {pin} in {library}")
            times[kind.group(1)[:3]] = interpolate(templates[rise[0]], rise[1], slew)
        if set(times) != {"min", "max"}:
            fail(f"{library} gives no clock tree path of {pin}")
        found[pin] = times
    with open(target, "w") as handle:
        for pin, times in found.items():
            middle = (times["min"] + times["max"]) / 2
            handle.write(f"latency {pin} {times['min']:.2f} {times['max']:.2f} {middle:.2f}\n")
            print(f"check_views: {pin} insertion in the view {times['min']:.1f} to {times['max']:.1f} ps "
                  f"at {slews[pin]:.1f} ps slew, {middle:.1f} ps midway")


def interpolate(index, values, at):
    if at <= index[0]:
        return values[0]
    for lower, upper, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if at <= upper:
            return low_value + (high_value - low_value) * (at - lower) / (upper - lower)
    return values[-1]


def gate_libraries(target_folder, *libraries):
    """Copies of the sequential libraries without the clock gate's condition on its falling arc, as sign-off reads them.
    With the condition, the timer passes no rising edge through a gate whose enable is held high."""
    pattern = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
    for library in libraries:
        text, count = pattern.subn(r"\1", read(library))
        if not count:
            fail(f"no clock-gate condition found in {library}")
        with open(f"{target_folder}/{library.rsplit('/', 1)[-1]}", "w") as handle:
            handle.write(text)


def edit_library(source, target, pin, change):
    """A bad view for the check's own test: one input pin's setup and hold arcs removed, or shifted by PS."""
    text = read(source)
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"{source} has no pin {pin}")
    group = liberty_group(text, start)
    edited = group
    arcs = [liberty_group(group, found.start()) for found in re.finditer(r"timing\(\)", group)]
    checks = [arc for arc in arcs if re.search(r"timing_type : (setup|hold)_", arc)]
    if not checks:
        fail(f"pin {pin} of {source} has no setup or hold arc")
    for arc in checks:
        if change == "remove":
            edited = edited.replace(arc, "")
        else:
            shift = float(change)
            sign = 1 if "setup_" in arc else -1
            moved = re.sub(r'values\(([^;]*)\);', lambda found: "values(" + re.sub(
                r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group()) + sign * shift:.2f}",
                found.group(1)) + ");", arc)
            edited = edited.replace(arc, moved)
    with open(target, "w") as handle:
        handle.write(text.replace(group, edited))
    print(f"check_views: {target}: {len(checks)} setup and hold arcs of {pin} {'removed' if change == 'remove' else f'moved {change} ps'}")


def model_arcs(path):
    """Values of every timing group of a model, by pin, position and type."""
    text = read(path)
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)', text):
        group = liberty_group(text, pin.start())
        for position, timing in enumerate(re.finditer(r"timing\(\)", group)):
            arc = liberty_group(group, timing.start())
            kind = re.search(r"timing_type : (\w+);", arc)
            tables = " ".join(re.findall(r"values\(([^;]*)\);", arc))
            arcs[(pin.group(1), position, kind.group(1) if kind else "combinational")] = \
                [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", tables)]
    if not arcs:
        fail(f"no timing groups read in {path}")
    return arcs


def derate_arcs(plain_path, derated_path):
    """A model written with derates against one without: every setup and hold arc must grow, and every
    clock-to-output and clock tree arc must stay, because the chip derates those itself."""
    plain = model_arcs(plain_path)
    derated = model_arcs(derated_path)
    if set(plain) != set(derated):
        fail(f"{plain_path} and {derated_path} hold different arcs")
    faults = []
    counts = {"check": 0, "delay": 0}
    for key in sorted(plain):
        pin, _, kind = key
        if len(plain[key]) != len(derated[key]) or not plain[key]:
            faults.append(f"{kind} arc of {pin} has tables of other sizes")
            continue
        shifts = [after - before for before, after in zip(plain[key], derated[key])]
        if kind.startswith(("setup_", "hold_")):
            counts["check"] += 1
            print(f"check_views: {kind} of {pin} grew by {min(shifts):.2f} to {max(shifts):.2f} ps")
            if min(shifts) <= 0:
                faults.append(f"{kind} arc of {pin} did not grow with the derate ({min(shifts):+.2f} ps)")
        elif kind in ("rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"):
            counts["delay"] += 1
            print(f"check_views: {kind} of {pin} moved by {min(shifts):.2f} to {max(shifts):.2f} ps")
            if max(abs(shift) for shift in shifts) > 0.01:
                faults.append(f"{kind} arc of {pin} moved with the derate, which the chip would count again")
    if not counts["check"] or not counts["delay"]:
        faults.append(f"{counts['check']} check arcs and {counts['delay']} delay arcs read, one of each at least needed")
    for fault in faults:
        print(f"check_views: FAIL {fault}")
    print(f"check_views: derate in {counts['check']} check arcs and out of {counts['delay']} delay arcs: "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def load_results(path):
    results = {}
    for line in read(path).splitlines():
        if not line.startswith("port "):
            continue
        match = RESULT_LINE.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        name, way, setup, hold, held = match.groups()
        results[name] = (way, slack(setup, path), slack(hold, path), bool(held))
    if not results:
        fail(f"no port results in {path}")
    return results


def slack(value, path):
    if value == "none":
        return None
    try:
        number = float(value)
    except ValueError:
        fail(f"unparsed slack {value} in {path}")
    return None if not math.isfinite(number) or abs(number) >= 1e20 else number


def port_clocks(sdc_path):
    """The clock of each port's input or output delay, from the constraints the wrapper session held."""
    clocks = {}
    for line in read(sdc_path).splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        clock = re.search(r"-clock \[get_clocks \{?([^\]\}\s]+)\}?\]", line)
        ports = re.search(r"\[get_ports (?:\{([^}]+)\}|(\S+?))\]$", line)
        if not clock or not ports:
            fail(f"unparsed line in {sdc_path}: {line}")
        for name in (ports.group(1) or ports.group(2)).split():
            clocks.setdefault(name.replace("\\", ""), set()).add(clock.group(1))
    return clocks


def margins(limits_files, mode):
    """Setup and hold margin of each clock: the derate on one period plus the limit's uncertainty."""
    found = {}
    for path in limits_files:
        try:
            entries = tomllib.loads(read(path)).get("timing", {}).get("clock", [])
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot read {path}: {error}")
        for entry in entries:
            if mode not in entry.get("modes", [mode]) or entry["name"] in found:
                continue
            period = 1000 * entry["period_ns"]
            hold, setup = (1000 * value for value in entry["uncertainty_ns"])
            found[entry["name"]] = {"setup": DERATE * period + setup, "hold": DERATE * period + hold}
    if not found:
        fail(f"no clock limits for {mode} in {' '.join(limits_files)}")
    return found


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare(level, mode, corner, view_path, flat_path, sdc_path, target, *limits_files):
    view = load_results(view_path)
    flat = load_results(flat_path)
    clocks = port_clocks(sdc_path)
    limits = margins(limits_files, mode)
    widest = {check: max(margin[check] for margin in limits.values()) for check in CHECKS}
    rows = []
    faults = []
    for name in sorted(set(view) | set(flat)):
        if name not in view or name not in flat:
            faults.append(f"port {name} is timed on one side only")
            continue
        way = flat[name][0]
        for position, check in enumerate(CHECKS, start=1):
            flat_slack, view_slack = flat[name][position], view[name][position]
            named = [limits[clock][check] for clock in clocks.get(name, ()) if clock in limits]
            margin = max(named) if named else widest[check]
            if flat_slack is None and view_slack is None:
                continue
            if view_slack is None:
                kind = "held" if view[name][3] else "missing"
                rows.append((name, way, check, flat_slack, None, None, margin, kind))
            elif flat_slack is None:
                rows.append((name, way, check, None, view_slack, None, margin, "extra"))
            else:
                difference = view_slack - flat_slack
                # A port with a bound alone (a reset or a quasi-static select into a synchronizer) has no
                # arc that a view can carry, so its difference is reported and left to the flat timing.
                if name not in clocks:
                    verdict = "bounded"
                else:
                    verdict = "over" if abs(difference) > margin else "within"
                rows.append((name, way, check, flat_slack, view_slack, difference, margin, verdict))

    with open(target, "w") as handle:
        handle.write("port direction check flat_ps view_ps difference_ps margin_ps verdict\n")
        for name, way, check, flat_slack, view_slack, difference, margin, kind in rows:
            handle.write(" ".join([name, way, check, text(flat_slack), text(view_slack), text(difference),
                                   f"{margin:.1f}", kind]) + "\n")

    # worst of each bus and check
    groups = {}
    for row in rows:
        key = (bus(row[0]), row[1], row[2])
        entry = groups.setdefault(key, {"ports": 0, "missing": 0, "held": 0, "extra": 0, "over": 0, "worst": None})
        entry["ports"] += 1
        if row[7] in ("missing", "held", "extra", "over"):
            entry[row[7]] += 1
        if row[5] is not None and (entry["worst"] is None or abs(row[5]) > abs(entry["worst"][5])):
            entry["worst"] = row
    session = f"{level} {mode} {corner}"
    print(f"check_views: {session}: view slack minus flat slack by bus, worst bit")
    print(f"  {'bus':16} {'dir':3} {'check':5} {'bits':>4} {'flat ps':>8} {'view ps':>8} {'diff ps':>8} {'margin':>6} "
          f"{'over':>4} {'missing':>7} {'held':>4} {'extra':>5}")
    for (name, way, check), entry in sorted(groups.items()):
        worst = entry["worst"]
        values = [text(worst[3]), text(worst[4]), text(worst[5]), f"{worst[6]:.0f}"] if worst else ["-", "-", "-", "-"]
        print(f"  {name:16} {way:3} {check:5} {entry['ports']:4} {values[0]:>8} {values[1]:>8} {values[2]:>8} "
              f"{values[3]:>6} {entry['over']:4} {entry['missing']:7} {entry['held']:4} {entry['extra']:5}")

    # largest differences, of ports with a port delay and of ports with a bound alone
    compared = [row for row in rows if row[5] is not None]
    if not compared:
        faults.append("no port is timed on both sides")
    else:
        largest = max(compared, key=lambda row: abs(row[5]))
        print(f"check_views: {session}: largest difference {largest[5]:+.1f} ps, {largest[2]} of {largest[0]} "
              f"(flat {largest[3]:.1f}, view {largest[4]:.1f}, margin {largest[6]:.1f})")
        groups = [(check, [row for row in compared if row[2] == check and row[0] in clocks]) for check in CHECKS]
        groups.append(("bounded", [row for row in compared if row[0] not in clocks]))
        for label, chosen in groups:
            if chosen:
                worst = max(chosen, key=lambda row: abs(row[5]))
                beyond = sum(abs(row[5]) > row[6] for row in chosen)
                print(f"RESULT {level} {mode} {corner} {label} largest {worst[5]:+.1f} {worst[0]} "
                      f"over {beyond} of {len(chosen)}{' (not judged)' if label == 'bounded' else ''}")
            else:
                print(f"RESULT {level} {mode} {corner} {label} largest none - over 0 of 0")
    counts = {kind: [row for row in rows if row[7] == kind] for kind in ("missing", "held", "extra", "over")}
    print(f"RESULT {level} {mode} {corner} arcs {len(compared)} missing {len(counts['missing'])} held {len(counts['held'])} "
          f"extra {len(counts['extra'])} over {len(counts['over'])}")
    for kind, label in (("missing", "missing in the view"), ("extra", "in the view only"), ("over", "over the margin")):
        for name, way, check, flat_slack, view_slack, difference, margin, _ in counts[kind][:20]:
            detail = f"{difference:+.1f} ps against {margin:.1f} ps" if difference is not None else \
                f"flat {text(flat_slack)}, view {text(view_slack)}"
            faults.append(f"{check} of {name} {label}: {detail}")
        if len(counts[kind]) > 20:
            faults.append(f"{len(counts[kind]) - 20} more {label}, listed in {target}")
    for fault in faults:
        print(f"check_views: {session}: FAIL {fault}")
    return 1 if faults else 0


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    commands = {"wrapper": (wrapper, 3), "latency": (latency, 3), "edit-lib": (edit_library, 4),
                "compare": (compare, None), "gate-libs": (gate_libraries, None), "derate-arcs": (derate_arcs, 2)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        sys.exit(f"usage: check_views.py {' | '.join(commands)} ARGS")
    function, count = commands[sys.argv[1]]
    arguments = sys.argv[2:]
    if count is not None and len(arguments) != count:
        sys.exit(f"check_views.py {sys.argv[1]} takes {count} arguments")
    return function(*arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
