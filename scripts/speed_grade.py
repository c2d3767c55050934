#!/usr/bin/env python3
"""Speed grade of the own timing checks"""

import glob
import json
import os
import re
import sys
import tomllib

GRADES = {"1000": "", "1100": "_1100"}
FUNCTIONAL_MODES = ("func_a", "func_b")
# A period read back from a report or a written SDC may be rounded to 0.1 ps.
TOLERANCE_NS = 0.0005


def fail(message):
    print(f"speed_grade: FAIL {message}")
    sys.exit(1)


def grade():
    """The grade that the constraints read, from VISOR_GRADE."""
    value = os.environ.get("VISOR_GRADE")
    if value is None:
        fail("VISOR_GRADE is not set, so no grade is chosen (run make with GRADE=1000 or GRADE=1100)")
    if value not in GRADES:
        fail(f"VISOR_GRADE is '{value}', not 1000 or 1100")
    return value


def configuration(level, chosen):
    return f"signoff/{level}{GRADES[chosen]}.toml"


def settings_files(path, seen=None):
    """The configuration and every file that it includes."""
    seen = [path] if seen is None else seen
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path}: {error}")
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if name not in seen:
            seen.append(name)
            settings_files(name, seen)
    return seen


def clock_limits(level, chosen):
    """Every [[timing.clock]] entry of the grade's configuration and the files that it includes."""
    entries = []
    for path in settings_files(configuration(level, chosen)):
        with open(path, "rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("clock", [])
    if not entries:
        fail(f"no clock limits in {configuration(level, chosen)} or the files that it includes")
    return entries


def periods(level, chosen):
    """Period of each clock in ns, taken from its entry for a functional mode where it has one."""
    found = {}
    for entry in clock_limits(level, chosen):
        functional = any(mode in FUNCTIONAL_MODES for mode in entry.get("modes", FUNCTIONAL_MODES))
        if entry["name"] not in found or (functional and not found[entry["name"]][1]):
            found[entry["name"]] = (entry["period_ns"], functional)
    return {name: period for name, (period, _) in found.items()}


def megahertz(chosen):
    return f"{int(chosen):,} MHz"


def check_run(level, folder):
    """The sign-off run in folder must have judged level at the grade's periods, in its report and its
    timing folder."""
    chosen = grade()
    expected = periods(level, chosen)
    faults = []
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"missing input {report_path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"cannot read {report_path}: {error}")
    if report.get("top") != level:
        faults.append(f"{report_path} is a run of {report.get('top')}, not of {level}")
    figures = report.get("figures", {})
    seen = []
    for name in ("LCLKA", "LCLKB", "FCLK"):
        if name not in expected:
            continue
        key = f"period_{name.lower()}_ns"
        if key not in figures:
            faults.append(f"{report_path} gives no {key}")
            continue
        seen.append(f"{name} {figures[key]:.3f} ns")
        if abs(figures[key] - expected[name]) > TOLERANCE_NS:
            faults.append(f"{report_path} was judged with {name} at {figures[key]:.3f} ns, "
                          f"where the {megahertz(chosen)} grade has {expected[name]:.3f} ns")

    # Read the clock periods of every mode and corner that the run timed
    written = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "effective.sdc")))
    modes = {path.split(os.sep)[-3] for path in written}
    for mode in FUNCTIONAL_MODES:
        if mode not in modes:
            faults.append(f"no timing of {mode} in {folder}/timing")
    for path in written:
        with open(path) as handle:
            clocks = re.findall(r"^create_clock -name (\w+) -period ([0-9.]+)", handle.read(), re.M)
        if not clocks:
            faults.append(f"no clock read in {path}")
        for name, period in clocks:
            if name in expected and abs(float(period) - expected[name]) > TOLERANCE_NS:
                faults.append(f"{path} times {name} at {float(period):.3f} ns, "
                              f"where the {megahertz(chosen)} grade has {expected[name]:.3f} ns")
    for fault in faults[:10]:
        print(f"speed_grade: FAIL {fault}")
    if len(faults) > 10:
        print(f"speed_grade: FAIL {len(faults) - 10} more periods off the grade")
    if faults:
        return 1
    print(f"speed_grade: {level} run {folder} was judged at the {megahertz(chosen)} grade "
          f"({', '.join(seen)}; {len(written)} timing sessions)")
    return 0


def show_periods(level):
    """The grade's periods in ps, as NAME VALUE pairs for a timer session."""
    chosen = grade()
    print(" ".join(f"{name} {1000 * period:g}" for name, period in sorted(periods(level, chosen).items())))
    return 0


def show_files(level):
    """The grade's configuration and the files that it includes."""
    print(" ".join(settings_files(configuration(level, grade()))))
    return 0


def show_grade():
    print(megahertz(grade()))
    return 0


def main():
    commands = {"run": (check_run, 2), "periods": (show_periods, 1), "files": (show_files, 1), "grade": (show_grade, 0)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        sys.exit(f"usage: speed_grade.py {' | '.join(commands)} ARGS")
    function, count = commands[sys.argv[1]]
    if len(sys.argv) - 2 != count:
        sys.exit(f"speed_grade.py {sys.argv[1]} takes {count} arguments")
    if count and sys.argv[2] not in ("visor_lane", "visor_fsi"):
        fail(f"no level {sys.argv[2]}")
    return function(*sys.argv[2:])


if __name__ == "__main__":
    sys.exit(main())
