#!/usr/bin/env python3
"""Threshold-voltage share of the placed cells"""

import os
import re
import sys

SLVT_LIMIT = 35.0
FLAVOURS = ("SL", "L", "R")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
KIT_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in FLAVOURS]


class CheckError(Exception):
    pass


def say(message):
    print("check_cells: " + message, flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    with open(path) as handle:
        return handle.read()


def lef_classes(path):
    classes = {}
    macro = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words[:1] == ["CLASS"]:
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif macro and words == ["END", macro]:
            macro = None
    return classes


def read_components(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise CheckError("%s has no DESIGN statement" % path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;[ \t]*\n(.*?)^\s*END COMPONENTS\s*$", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no COMPONENTS section" % path)
    declared = int(section.group(1))

    # Take one statement up to each semicolon: a dash, the instance, its master and options
    masters = []
    position = section.start(2)
    for statement in re.finditer(r"[^;]*;|[^;]+$", section.group(2)):
        if not statement.group(0).strip():
            continue
        words = statement.group(0).rstrip(";").split()
        if len(words) < 3 or words[0] != "-" or words[2].startswith("+") or "-" in words[1:] or \
                not statement.group(0).endswith(";"):
            start = position + statement.start() + len(statement.group(0)) - len(statement.group(0).lstrip())
            line = text.count("\n", 0, start) + 1
            raise CheckError("%s line %d: unparsed component '%s'" % (path, line, " ".join(words)[:80]))
        masters.append(words[2])
    if len(masters) != declared:
        raise CheckError("%s declares %d components but lists %d" % (path, declared, len(masters)))
    return design.group(1), masters


def macro_class(master, lef_folder):
    path = os.path.join(lef_folder, master + ".lef")
    if not os.path.isfile(path):
        return None
    return lef_classes(path).get(master)


def count_level(path, kit, lef_folder):
    design, masters = read_components(path)
    level = {
        "design": design,
        "components": len(masters),
        "cells": dict.fromkeys(FLAVOURS, 0),
        "physical": {},
        "blocks": {},
        "macros": {},
    }
    unknown = set()
    for master in masters:
        match = KIT_CELL.match(master)
        if match:
            if master not in kit:
                unknown.add(master)
                continue
            kind = kit[master]
            # Leave fill, decap and tap cells out of the count, as the specification's cell counts do, because
            # they hold no logic. They are still listed by flavour.
            if kind in ("CORE SPACER", "CORE WELLTAP"):
                name = "tap" if kind == "CORE WELLTAP" else ("decap" if master.startswith("DECAP") else "fill")
                key = (name, match.group(2))
                level["physical"][key] = level["physical"].get(key, 0) + 1
            else:
                level["cells"][match.group(2)] += 1
        else:
            level["blocks"][master] = level["blocks"].get(master, 0) + 1
    for master in list(level["blocks"]):
        kind = macro_class(master, lef_folder)
        if kind is not None and kind.startswith("BLOCK"):
            level["macros"][master] = level["blocks"].pop(master)
    if unknown:
        raise CheckError("%s: %d masters are not in the kit's libraries, first %s" %
                         (path, len(unknown), sorted(unknown)[0]))
    return level


def share(cells):
    total = sum(cells.values())
    if total == 0:
        raise CheckError("no logic cells to count")
    return 100.0 * cells["SL"] / total, total


def print_level(name, cells):
    percent, total = share(cells)
    parts = ", ".join("%s %d" % (FLAVOUR_NAMES[flavour], cells[flavour]) for flavour in FLAVOURS)
    say("%s: %d cells, %s, SLVT %.1f%% (limit %.0f%%)" % (name, total, parts, percent, SLVT_LIMIT))
    if percent > SLVT_LIMIT:
        say("FAIL %s: SLVT share %.1f%% over the limit of %.0f%%" % (name, percent, SLVT_LIMIT))
        return False
    return True


def main(paths):
    if not paths:
        raise CheckError("no layout given (usage: check_cells.py LEVEL.def ..., every hardened level and its top)")
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

    # Read the kit's cell classes
    kit = {}
    for name in KIT_LEFS:
        kit.update(lef_classes(os.path.join(lef_folder, name)))
    say("%d kit cells in %d libraries" % (len(kit), len(KIT_LEFS)))

    # Count each level's own cells
    levels = {}
    for path in paths:
        say("reading %s" % path)
        level = count_level(path, kit, lef_folder)
        if level["design"] in levels:
            raise CheckError("%s is given twice" % level["design"])
        levels[level["design"]] = level
        physical = ", ".join("%d %s %s" % (count, kind, FLAVOUR_NAMES[flavour])
                             for (kind, flavour), count in sorted(level["physical"].items()))
        say("%s: %d components, left out %s" % (level["design"], level["components"], physical or "none"))
        for master, count in sorted(level["macros"].items()):
            say("%s: %d macros %s, left out" % (level["design"], count, master))

    # Check that every block instance has its own layout
    for level in levels.values():
        for master, count in level["blocks"].items():
            if master not in levels:
                raise CheckError("%s places %d of %s, which is neither a kit cell, a macro nor a given level" %
                                 (level["design"], count, master))
            say("%s: %d instances of the block %s" % (level["design"], count, master))

    # Add the blocks' cells into each level, inner levels first
    totals = {}

    def total_of(design, path=()):
        if design in path:
            raise CheckError("%s contains itself" % design)
        if design not in totals:
            cells = dict(levels[design]["cells"])
            for master, count in levels[design]["blocks"].items():
                inner = total_of(master, path + (design,))
                for flavour in FLAVOURS:
                    cells[flavour] += count * inner[flavour]
            totals[design] = cells
        return totals[design]

    # Judge each level and the whole block
    passed = True
    for design, level in levels.items():
        own = " (own cells)" if level["blocks"] else ""
        passed &= print_level(design + own, level["cells"])
    placed = {master for level in levels.values() for master in level["blocks"]}
    for design, level in levels.items():
        if design not in placed and level["blocks"]:
            blocks = " + ".join("%d x %s" % (count, master) for master, count in sorted(level["blocks"].items()))
            say("overall is %s + %s" % (design, blocks))
            passed &= print_level("overall", total_of(design))

    if not passed:
        print("CHECK CELLS FAIL", flush=True)
        return 1
    print("CHECK CELLS PASS", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (CheckError, OSError, ValueError) as error:
        say("FAIL %s" % error)
        print("CHECK CELLS FAIL", flush=True)
        sys.exit(1)
