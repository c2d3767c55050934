#!/usr/bin/env python3
"""Cell counts of both levels"""

import argparse
import os
import re
import sys

LANE = "visor_lane"
TOP = "visor_fsi"
MACROS = ("fakeram_256x128", "fakeregfile_64x64")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
SPARE_CELL = re.compile(r"^spare_(\d+)_([a-z][a-z0-9]*)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie(lo|hi)$")
SPARE_COUNTS = ("spare_flop", "spare_gate", "spare_tie")
NETLIST_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


class CountError(Exception):
    pass


def say(message):
    print("size_table: " + message, file=sys.stderr, flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise CountError("%s is missing" % path)
    with open(path) as handle:
        return handle.read()


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def kind_of(master, path):
    if master == LANE:
        return "lane"
    if master in MACROS:
        return "macro"
    if PHYSICAL.match(master):
        return "tap" if master.startswith("TAPCELL") else "fill"
    if KIT_CELL.match(master):
        return "cell"
    raise CountError("%s: master %s is neither a kit cell, the lane nor a known macro" % (path, master))


def spare_kinds(path):
    # Take each level's spare kinds and their class (flop or gate) from the targets
    kinds = {LANE: {}, TOP: {}}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if not words or words[0] != "kind":
            continue
        if len(words) < 5 or words[3] not in ("flop", "gate") or not set(words[4:]) <= set(kinds):
            raise CountError("%s line %d: unparsed kind line '%s'" % (path, number, " ".join(words)))
        for level in words[4:]:
            kinds[level][words[1]] = words[3]
    for level, held in kinds.items():
        if not held:
            raise CountError("%s lists no spare kind for %s" % (path, level))
    return kinds


def spare_count(name, kinds, path):
    # Name the count that a spare instance falls in, or None for any other instance
    if not name.startswith("spare"):
        return None
    if SPARE_TIE.match(name):
        return "spare_tie"
    match = SPARE_CELL.match(name)
    if match and match.group(2) in kinds:
        return "spare_" + kinds[match.group(2)]
    raise CountError("%s: spare %s is neither spare_<cluster>_<kind>_<n> with a kind of this level "
                     "nor spare_<cluster>_tielo or _tiehi" % (path, name))


def netlist_masters(path, module):
    text = read_text(path)

    # Blank out comments, keeping offsets for line numbers
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)

    modules = list(re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S))
    names = [match.group(1) for match in modules]
    if names != [module]:
        raise CountError("%s holds modules %s, expected %s alone" % (path, names or "none", module))
    body = modules[0]

    # Take the statements after the port list, one per semicolon
    header_end = text.index(";", body.start(2)) + 1
    masters = []
    position = header_end
    for statement in text[header_end:body.end(2)].split(";"):
        start = position
        position += len(statement) + 1
        words = statement.strip()
        if not words:
            continue
        if words.split()[0] in NETLIST_KEYWORDS:
            continue
        match = INSTANCE.match(words)
        if not match:
            line = line_of(text, start + len(statement) - len(statement.lstrip()))
            raise CountError("%s line %d: unparsed statement '%s'" % (path, line, " ".join(words.split())[:80]))
        masters.append(match.group(1))
    if not masters:
        raise CountError("%s: module %s has no instances" % (path, module))
    return masters


def def_section(text, path, name):
    section = re.search(r"^\s*%s\s+(\d+)\s*;[ \t]*\n(.*?)^\s*END %s\s*$" % (name, name), text, re.M | re.S)
    if not section:
        raise CountError("%s has no %s section" % (path, name))
    return int(section.group(1)), section.group(2), section.start(2)


def def_statements(text, path, name):
    declared, body, offset = def_section(text, path, name)
    statements = []
    for statement in re.finditer(r"[^;]*;|[^;]+$", body):
        words = statement.group(0).strip()
        if not words:
            continue
        if not words.startswith("-") or not words.endswith(";"):
            line = line_of(text, offset + statement.start())
            text_start = " ".join(words.split())[:80]
            raise CountError("%s line %d: unparsed %s statement '%s'" % (path, line, name, text_start))
        statements.append(words[1:-1].strip())
    if len(statements) != declared:
        raise CountError("%s declares %d %s but lists %d" % (path, declared, name, len(statements)))
    return statements


def def_components(path, design):
    text = read_text(path)
    named = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not named or named.group(1) != design:
        raise CountError("%s is not a layout of %s" % (path, design))
    components = {}
    for statement in def_statements(text, path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 2 or words[1].startswith("+"):
            raise CountError("%s: unparsed component '%s'" % (path, " ".join(words)[:80]))
        components[words[0]] = words[1]
    return text, components


def hold_before_macros(path, text, components):
    # Follow every hold cell's output through further hold cells to a macro pin
    loads = {}
    for statement in def_statements(text, path, "NETS"):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
        for instance, pin in connections:
            if HOLD_NAME.search(instance) and pin == "Y":
                loads[instance] = [name for name, _ in connections if name != instance]
    holds = [name for name in components if HOLD_NAME.search(name)]
    missing = [name for name in holds if name not in loads]
    if missing:
        raise CountError("%s: hold cell %s drives no net" % (path, missing[0]))

    reaching = {}

    def reaches(name, trail):
        if name in reaching:
            return reaching[name]
        if name in trail:
            raise CountError("%s: hold cells form a loop at %s" % (path, name))
        found = False
        for load in loads[name]:
            if components.get(load) in MACROS:
                found = True
            elif HOLD_NAME.search(load) and reaches(load, trail | {name}):
                found = True
        reaching[name] = found
        return found

    return sum(1 for name in holds if reaches(name, frozenset()))


def count_layout(path, design, kinds):
    text, components = def_components(path, design)
    counts = {"cell": 0, "hold": 0, "tap": 0, "fill": 0, "macro": 0, "lane": 0}
    counts.update(dict.fromkeys(SPARE_COUNTS, 0))
    for name, master in components.items():
        kind = kind_of(master, path)
        spare = spare_count(name, kinds, path)
        if spare:
            if kind != "cell":
                raise CountError("%s: spare %s is a %s (%s)" % (path, name, kind, master))
            counts[spare] += 1
            continue
        counts[kind] += 1
        if kind == "cell" and HOLD_NAME.search(name):
            counts["hold"] += 1
    return text, components, counts


def count_level(build, level, kinds):
    folder = os.path.join(build, level)
    say("%s: reading %s" % (level, os.path.join(folder, "1_synth.v")))
    synth = {"cell": 0, "macro": 0, "lane": 0}
    for master in netlist_masters(os.path.join(folder, "1_synth.v"), level):
        kind = kind_of(master, "1_synth.v")
        if kind not in synth:
            raise CountError("%s/1_synth.v holds a %s cell (%s)" % (folder, kind, master))
        synth[kind] += 1

    path = os.path.join(folder, "3_place.def")
    say("%s: reading %s" % (level, path))
    _, _, placed = count_layout(path, level, kinds)

    path = os.path.join(folder, "6_final.def")
    say("%s: reading %s" % (level, path))
    text, components, routed = count_layout(path, level, kinds)
    routed["hold_macro"] = hold_before_macros(path, text, components) if routed["hold"] else 0

    if synth["macro"] != routed["macro"] or synth["lane"] != routed["lane"]:
        raise CountError("%s: the netlist holds %d macros and %d lanes, the routed layout %d and %d" % (
            level, synth["macro"], synth["lane"], routed["macro"], routed["lane"]))
    # Spares are placed once, so the placed and routed layouts must hold as many of each
    placed_spares = [placed[key] for key in SPARE_COUNTS]
    routed_spares = [routed[key] for key in SPARE_COUNTS]
    if placed_spares != routed_spares:
        raise CountError("%s: the placed layout holds %d spare flops, %d gates and %d tie cells, the routed %d, %d and %d"
                         % tuple([level] + placed_spares + routed_spares))
    say("%s: %d cells synthesized, %d placed, %d routed with %d hold cells" % (
        level, synth["cell"], placed["cell"], routed["cell"], routed["hold"]))
    say("%s: %d spare flops, %d spare gates and %d spare tie cells, apart from the placed and routed cells" % (
        level, routed["spare_flop"], routed["spare_gate"], routed["spare_tie"]))
    figures = {"synth": synth["cell"], "placed": placed["cell"], "routed": routed["cell"], "hold": routed["hold"],
               "hold_macro": routed["hold_macro"], "tap": routed["tap"], "macro": routed["macro"], "lanes": routed["lane"]}
    figures.update({key: routed[key] for key in SPARE_COUNTS})
    return figures


def table_rows(lane, top, lane_run, top_run):
    copies = top["lanes"]
    if copies == 0:
        raise CountError("the top's routed layout holds no lane")
    summed = ("synth", "placed", "routed", "hold", "hold_macro") + SPARE_COUNTS + ("tap", "macro")
    block = {key: top[key] + copies * lane[key] for key in summed}
    both = lane_run if lane_run == top_run else "%s, %s" % (lane_run, top_run)
    return [
        ("lane (one)", lane, lane_run),
        ("lanes (%d)" % copies, {key: copies * value for key, value in lane.items() if key != "lanes"}, lane_run),
        ("top without lanes", top, top_run),
        ("block", block, both),
    ]


COLUMNS = [
    ("level", None),
    ("synthesized cells", "synth"),
    ("placed cells", "placed"),
    ("routed cells", "routed"),
    ("hold cells", "hold"),
    ("hold cells before macros", "hold_macro"),
    ("spare flops", "spare_flop"),
    ("spare gates", "spare_gate"),
    ("spare tie cells", "spare_tie"),
    ("taps", "tap"),
    ("macros", "macro"),
    ("run", None),
]


def cells_of(name, figures, run):
    return [name] + ["{:,}".format(figures[key]) for _, key in COLUMNS[1:-1]] + [run]


def print_text(rows):
    table = [[title for title, _ in COLUMNS]] + [cells_of(*row) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(COLUMNS))]
    for line in table:
        print("  ".join(cell.ljust(width) if column in (0, len(COLUMNS) - 1) else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))))


def print_rst(rows):
    print(".. list-table:: Cell counts")
    print("   :header-rows: 1")
    print()
    for line in [[title for title, _ in COLUMNS]] + [cells_of(*row) for row in rows]:
        print("   * - " + line[0])
        for cell in line[1:]:
            print("     - " + cell)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Spare cells and their tie cells are counted in columns of their own and left out of the "
               "placed and routed cells.")
    parser.add_argument("--build", default="build", help="build folder holding visor_lane/ and visor_fsi/")
    parser.add_argument("--spare-targets", default="scripts/spare_targets.txt",
                        help="spare targets whose kind lines name each level's spare kinds")
    parser.add_argument("--lane-run", default="this build", help="run name to print for the lane's figures")
    parser.add_argument("--top-run", default="this build", help="run name to print for the top's figures")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    options = parser.parse_args()

    try:
        kinds = spare_kinds(options.spare_targets)
        lane = count_level(options.build, LANE, kinds[LANE])
        top = count_level(options.build, TOP, kinds[TOP])
        if lane["lanes"] or lane["macro"]:
            raise CountError("the lane's layout holds blocks or macros")
        rows = table_rows(lane, top, options.lane_run, options.top_run)
    except CountError as error:
        say("FAIL " + str(error))
        return 1

    if options.rst:
        print_rst(rows)
    else:
        print_text(rows)
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
