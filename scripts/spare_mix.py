#!/usr/bin/env python3
"""Control logic mix for the spare cells"""

import argparse
import gzip
import hashlib
import os
import re
import sys

LEVELS = ("visor_fsi", "visor_lane")
LEVEL_TITLES = {"visor_fsi": "Top (visor_fsi)", "visor_lane": "Lane (visor_lane)"}
KIT_CELL = re.compile(r"^(\w+?)x\d+(?:p\d+)?(?:f|DC)?_ASAP7_75t_(?:SL|L|R)$")
SYNTHESIZED = re.compile(r"^_\d+_$")
OTHER_SHOWN = 10


class MixError(Exception):
    pass


def say(message):
    print("spare_mix: " + message, file=sys.stderr, flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise MixError("missing input %s" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def glob_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_targets(path):
    targets = {"kinds": [], "units": {level: [] for level in LEVELS}, "minimum": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "kind" and len(words) >= 5 and words[3] in ("flop", "gate"):
            targets["kinds"].append({"name": words[1], "master": words[2], "class": words[3], "levels": words[4:]})
        elif key == "unit" and len(words) == 4 and words[1] in LEVELS:
            targets["units"][words[1]].append((words[2], words[3]))
        elif key == "minimum" and len(words) == 4 and words[1] in LEVELS:
            targets["minimum"][(words[1], words[2])] = int(words[3])
        elif key in ("tie", "tie_high", "cover_distance", "cluster_span"):
            continue
        else:
            raise MixError("%s line %d: unparsed '%s'" % (path, number, line.strip()))
    if not targets["kinds"] or not all(targets["units"].values()):
        raise MixError("%s lists no kinds or a level without units" % path)
    return targets


def read_lef_pins(path, masters):
    """Pin directions and uses of every MACRO in a LEF file"""
    macro = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"pins": {}, "class": ""}
        elif macro and words[:1] == ["CLASS"] and pin is None:
            masters[macro]["class"] = " ".join(words[1:])
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            masters[macro]["pins"][re.sub(r"\[\d+\]$", "", pin)] = {"direction": None, "use": "SIGNAL"}
        elif pin and len(words) >= 2 and words[0] == "DIRECTION":
            masters[macro]["pins"][re.sub(r"\[\d+\]$", "", pin)]["direction"] = words[1]
        elif pin and len(words) >= 2 and words[0] == "USE":
            masters[macro]["pins"][re.sub(r"\[\d+\]$", "", pin)]["use"] = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif macro and words == ["END", macro]:
            macro = None


def read_flop_kinds(path):
    """Flip-flops of a Liberty file, each with True where it has an asynchronous set or reset"""
    flops = {}
    cell = None
    for line in read_text(path).splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        if cell and re.match(r"\s*ff\s*\(", line):
            flops[cell] = False
        elif cell in flops and re.match(r"\s*(clear|preset)\s*:", line):
            flops[cell] = True
    if not flops:
        raise MixError("%s holds no flip-flop" % path)
    return flops


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def net_names(text):
    """Nets of one port connection, with any concatenation opened"""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise MixError("unparsed concatenation '%s'" % text[:60])
        text = text[1:-1]
    names = []
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        if not re.fullmatch(IDENTIFIER, part):
            raise MixError("unparsed net '%s'" % part[:60])
        names.append(re.sub(r"\s+", "", part).lstrip("\\"))
    return names


def read_netlist(path):
    """Top module of a flat netlist: its ports and its instances"""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise MixError("%s holds %d modules, not one" % (path, len(modules)))
    name, _, body = modules[0]
    ports = {}
    instances = []
    for statement in re.finditer(r"[^;]*;", body, re.S):
        words = statement.group(0).strip()
        if not words:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;$", words, re.S)
        instance = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", words, re.S)
        if declaration:
            kind, high, low, port = declaration.groups()
            port = port.lstrip("\\")
            if kind == "wire":
                continue
            if high is None:
                ports[port] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (port, bit)] = kind
        elif instance:
            master, instance_name, connections = instance.groups()
            pins = {}
            for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()])*)\)", connections):
                pins[connection.group(1)] = net_names(connection.group(2))
            leftover = re.sub(r"\.(\w+)\s*\(((?:[^()])*)\)", "", connections).replace(",", "").strip()
            if leftover:
                raise MixError("%s: unparsed connection of %s: '%s'" % (path, instance_name, leftover[:60]))
            instances.append({"name": instance_name.lstrip("\\"), "master": master, "pins": pins})
        else:
            raise MixError("%s: unparsed statement '%s'" % (path, " ".join(words.split())[:80]))
    return name, ports, instances


def function_of(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


class Level:
    """One level's netlist, with drivers, registers and cones"""

    def __init__(self, path, masters, flops):
        self.name, self.ports, self.instances = read_netlist(path)
        self.masters = masters
        self.flops = flops
        self.drivers = {}
        for index, instance in enumerate(self.instances):
            master = self.master(instance)
            for pin, nets in instance["pins"].items():
                if pin not in master["pins"]:
                    raise MixError("%s has no pin %s (instance %s)" % (instance["master"], pin, instance["name"]))
                if master["pins"][pin]["direction"] != "OUTPUT":
                    continue
                for net in nets:
                    if net in self.drivers:
                        raise MixError("net %s has two drivers" % net)
                    self.drivers[net] = index

    def master(self, instance):
        if instance["master"] not in self.masters:
            raise MixError("no view of master %s (instance %s)" % (instance["master"], instance["name"]))
        return self.masters[instance["master"]]

    def flop(self, instance):
        """True or False for a flop with or without an asynchronous set or reset, None for another cell"""
        base = re.sub(r"_ASAP7_75t_(?:SL|L|R)$", "_ASAP7_75t_R", instance["master"])
        return self.flops.get(base)

    def stops(self, instance):
        """Registers, latches, clock gates, macros, hardened blocks and tie cells end a cone"""
        master = self.master(instance)
        if function_of(instance["master"]) is None:
            return True
        uses = [pin["use"] for pin in master["pins"].values()]
        inputs = [pin for pin in instance["pins"] if master["pins"][pin]["direction"] == "INPUT"]
        return "CLOCK" in uses or not inputs

    def data_inputs(self, instance):
        master = self.master(instance)
        for pin, nets in instance["pins"].items():
            if master["pins"][pin]["direction"] == "INPUT" and master["pins"][pin]["use"] != "CLOCK":
                yield from nets

    def cone(self, registers):
        """Combinational cells in the fan-in of the registers' data, set and reset inputs"""
        seen = set()
        nets = [net for index in registers for net in self.data_inputs(self.instances[index])]
        while nets:
            net = nets.pop()
            if net not in self.drivers:
                if self.ports.get(net) != "input":
                    raise MixError("net %s has no driver and is no input port" % net)
                continue
            index = self.drivers[net]
            if index in seen or self.stops(self.instances[index]):
                continue
            seen.add(index)
            nets.extend(self.data_inputs(self.instances[index]))
        return seen


def classify(level, kinds, index):
    """Kind of one cell, or its function for 'other'"""
    instance = level.instances[index]
    flop = level.flop(instance)
    if flop is not None:
        return ("dffr" if flop else "dff"), None
    function = function_of(instance["master"])
    for kind in kinds:
        if kind["class"] == "gate" and function_of(kind["master"]) == function:
            return kind["name"], None
    return "other", function


def split(total, shares):
    """Largest-remainder split of a total by shares, at least one each"""
    weight = sum(shares.values())
    exact = {name: max(1.0, total * share / weight) if weight else 1.0 for name, share in shares.items()}
    parts = {name: int(value) for name, value in exact.items()}
    for name in sorted(exact, key=lambda name: parts[name] - exact[name])[:max(0, total - sum(parts.values()))]:
        parts[name] += 1
    return parts


def table(header, rows):
    """reStructuredText simple table"""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def report_level(level_name, level, targets):
    kinds = [kind for kind in targets["kinds"] if level_name in kind["levels"]]
    units = targets["units"][level_name]
    lines = [LEVEL_TITLES[level_name], "-" * len(LEVEL_TITLES[level_name]), ""]

    # registers and cones of each unit
    unit_cells = {}
    for unit, pattern in units:
        regex = glob_regex(pattern)
        registers = [index for index, instance in enumerate(level.instances)
                     if regex.match(instance["name"]) and level.flop(instance) is not None]
        if not registers:
            raise MixError("%s: unit %s (%s) has no register" % (level_name, unit, pattern))
        cone = level.cone(registers)
        unit_cells[unit] = set(registers) | {index for index in cone if SYNTHESIZED.match(level.instances[index]["name"])}
        say("%s %s: %d registers, %d cells in their cones" % (level_name, unit, len(registers), len(cone)))
    every = set().union(*unit_cells.values())

    # counts by kind
    counts = {unit: {} for unit in list(unit_cells) + ["all"]}
    others = {}
    for unit, cells in list(unit_cells.items()) + [("all", every)]:
        for index in cells:
            kind, function = classify(level, kinds, index)
            counts[unit][kind] = counts[unit].get(kind, 0) + 1
            if unit == "all" and function:
                others[function] = others.get(function, 0) + 1

    flop_kinds = [kind["name"] for kind in kinds if kind["class"] == "flop"]
    gate_kinds = [kind["name"] for kind in kinds if kind["class"] == "gate"]
    flop_split = split(targets["minimum"][(level_name, "flop")], {name: counts["all"].get(name, 0) for name in flop_kinds})
    gate_split = split(targets["minimum"][(level_name, "gate")], {name: counts["all"].get(name, 0) for name in gate_kinds})
    matched = sum(counts["all"].get(name, 0) for name in gate_kinds)
    header = ["kind"] + [unit for unit, _ in units] + ["all", "share", "minimum split"]
    rows = []
    for kind in flop_kinds + gate_kinds + ["other"]:
        row = [kind] + [counts[unit].get(kind, 0) for unit, _ in units] + [counts["all"].get(kind, 0)]
        if kind in flop_split:
            flops = sum(counts["all"].get(name, 0) for name in flop_kinds)
            row += ["%.1f%%" % (100.0 * counts["all"].get(kind, 0) / flops if flops else 0.0), flop_split[kind]]
        elif kind in gate_split:
            row += ["%.1f%%" % (100.0 * counts["all"].get(kind, 0) / matched if matched else 0.0), gate_split[kind]]
        else:
            row += ["", ""]
        rows.append(row)
    rows.append(["cells"] + [len(unit_cells[unit]) for unit, _ in units] + [len(every), "", ""])
    lines += table(header, rows) + [""]

    # largest other functions
    shown = sorted(others.items(), key=lambda item: (-item[1], item[0]))[:OTHER_SHOWN]
    lines.append("Largest other functions among the %d other cells:" % counts["all"].get("other", 0))
    lines.append("")
    lines += table(["function", "cells"], [[function, count] for function, count in shown]) + [""]
    # cells named in a unit that are neither its registers nor in a cone
    named = {}
    for unit, pattern in units:
        regex = glob_regex(pattern)
        for index, instance in enumerate(level.instances):
            function = function_of(instance["master"])
            if regex.match(instance["name"]) and index not in every and function and level.flop(instance) is None:
                named[function] = named.get(function, 0) + 1
    if named:
        listed = ", ".join("%d %s" % (count, function) for function, count in sorted(named.items()))
        lines.append("Cells named in a unit that are neither registers nor synthesized cells of a cone, "
                     "and so count in no column: %s." % listed)
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cells of the control units by spare kind")
    parser.add_argument("build", help="build folder with visor_lane/1_synth.v and visor_fsi/1_synth.v")
    parser.add_argument("--targets", default="scripts/spare_targets.txt")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", help="file to write, in place of standard output")
    arguments = parser.parse_args()

    try:
        targets = read_targets(arguments.targets)
        masters = {}
        for vt in ("R", "L", "SL"):
            read_lef_pins(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt), masters)
        for macro in ("fakeram_256x128", "fakeregfile_64x64"):
            read_lef_pins(os.path.join(arguments.platform, "lef", macro + ".lef"), masters)
        flops = read_flop_kinds(os.path.join(arguments.platform, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"))

        # The lane's own netlist gives the directions of its pins at the top.
        lane = Level(os.path.join(arguments.build, "visor_lane", "1_synth.v"), masters, flops)
        masters[lane.name] = {"class": "BLOCK", "pins": {
            re.sub(r"\[\d+\]$", "", port): {"direction": direction.upper(), "use": "SIGNAL"}
            for port, direction in lane.ports.items()}}
        top = Level(os.path.join(arguments.build, "visor_fsi", "1_synth.v"), masters, flops)

        lines = [".. Generated by scripts/spare_mix.py from each level's synthesized netlist; do not edit.",
                 ".. Written with: make spare-mix", "",
                 "Control logic by spare kind", "===========================", "",
                 "A control unit's cells are its registers and the synthesized cells in the fan-in cones of",
                 "their data, set and reset inputs. A cone ends at registers, latches, clock gates, ports,",
                 "macros and the lanes' pins. The deframer and fifo columns hold the four channels together,",
                 "and the all column counts a cell that lies in several cones once. dffr counts flops with",
                 "an asynchronous set or reset, dff those without.", "",
                 "The share column gives each flop kind's part of the flops and each gate kind's part of the",
                 "gates that match a kind. The minimum split divides the level's least number of spare flops",
                 "and gates (``scripts/spare_targets.txt``) by these shares, with at least one of each kind.", ""]
        lines.append("Counted on these netlists:")
        lines.append("")
        for level_name in LEVELS:
            path = os.path.join(arguments.build, level_name, "1_synth.v")
            with open(path, "rb") as handle:
                digest = hashlib.md5(handle.read()).hexdigest()
            lines.append("- ``%s/1_synth.v`` (MD5 ``%s``)" % (level_name, digest))
        lines.append("")
        for level_name, level in (("visor_fsi", top), ("visor_lane", lane)):
            lines += report_level(level_name, level, targets)
    except MixError as error:
        print("spare_mix: FAIL %s" % error, flush=True)
        return 1

    text = "\n".join(lines).rstrip() + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        say("wrote %s" % arguments.out)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
